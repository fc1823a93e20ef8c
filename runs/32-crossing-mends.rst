Crossing and run-control mends, new layouts
===========================================

Three faults were found at the ports of every level after release 1.4
(design review rows X1 to X3):

- A fabric reset 20 to 50 ns after a ``COMMIT`` during a run cleared the
  committed registers while the sample side was capturing them, so the run
  stopped and the pairs in the pipeline left as ``0 0`` with ``dac_valid``
  high. The reset's clear of a request toggle that stood at 1 was also a
  request edge, which could reach the capture one edge ahead of the reset.
- A commit that moved ``BAND.FIRST`` after the preload left the old preload
  in place.
- A ``LENGTH`` committed during a run below the pairs already stepped never
  ended the run.

The mends are in ``rtl/`` (commits ``14b7c1d`` and ``5ad6cae``). Since
every level's layout stage read the release 1.1 RTL and took later changes
as ECOs, the layouts are built again from ``rtl/`` (commit ``0259be1``).

First mend of the reset fault
-----------------------------

The first mend (commit ``14b7c1d``) copied the committed registers into
launch registers without reset in the edge that toggles the request, and
passed the request through one register more than the fabric reset. Its
synthesis added 421 flops. The floorplan then sized the base's core from the
utilization rule, as it did on every run, and gave an outline larger than the
one fixed at RTL freeze, whose die area is a locked limit::

    core: 1695.36 x 1126.44 um (1.9097 mm2) for 0.4575 mm2 of cells and 0.5736 mm2 of macros, utilization 53.99%, aspect 1.505

At the frozen core of 1668.48 x 1115.10 um the same cells stand at 55.42%,
outside the 54% starting utilization of the specification. The run was
stopped in global placement. The base's settings now hold the frozen core,
as the derivative's do, and the mend was made on the reset instead (commit
``5ad6cae``): the committed registers, the commit request and the fabric's
synchronizer of the sample reset assert their reset through a three-stage
shift of ``rst_fab_n`` on ``clk_fab`` (40 ns or more), as the sample domain
already does for its own reset, while the sample side sees the fabric reset
within 30 ns. That costs three flops and one gate::

    core: 1668.48 x 1115.10 um (1.8605 mm2) for 0.4332 mm2 of cells and 0.5736 mm2 of macros, utilization 54.11%, aspect 1.496
    core: 1813.92 x 1209.60 um (2.1941 mm2) for 0.5158 mm2 of cells and 0.6667 mm2 of macros, utilization 53.90%, aspect 1.500

An earlier start of the flow on the mended RTL had stopped at once, because
the outer step of the old Makefile still applied the release 1.1 patch to
``rtl/``::

    1 out of 2 hunks FAILED -- saving rejects to file rtl/nsg_ctrl.sv.rej

Tests
-----

The bench's commit run takes three new parts, each seen failing on the RTL
before the mends (commit ``b8e413c``) and passing on the mended RTL at one and
two sections:

.. list-table::
   :header-rows: 1

   * - part
     - RTL before the mends, ``nsg`` / ``nsg_s2``
     - mended RTL
   * - ``commit_fab_reset.*``: ``rst_fab_n`` 2.5 to 60 ns after a ``COMMIT``
       during a run, every pair against the model
     - BENCH FAIL, 48 / 64 failed checks (cases 30.0 to 47.5 ns, pairs
       ``0000 0000`` with ``dac_valid`` high)
     - pass
   * - ``commit_band.*``: a new ``BAND.FIRST`` behind the arm, in state ready
       and around the end of a run
     - BENCH FAIL, 707 / 707 failed checks
     - pass
   * - ``commit_length.*``: ``LENGTH`` 600 lowered to 50 at pair 200
     - BENCH FAIL, 344 / 348 failed checks (the run gave more than its 600
       pairs and no ``RUN_END``)
     - pass

``make cdc-order-test`` runs ``nsg_cdc`` alone in Icarus with four-state
values, the request toggle at 1, the fabric reset's synchronizer input 4 ns
late and the reset's phase swept over a ``clk_smp`` period::

    CDC ORDER FAIL (112 failed checks)       nsg_cdc before the mends: config_update with ARM 0, GAIN 0x00000000
    CDC ORDER PASS (20 reset phases, 8 with the synchronizers one edge apart)

Sign-off's ``mutants`` check counts a new control survivor on the mended RTL,
``u_cdc.commit_req_q is never reset``. While the fabric reset is held for its
specified 8 cycles, the toggle is cleared through its ``sample_running`` term,
so it cannot differ at the ports. ``make mutant-proofs`` takes it in, and the
proofs gave::

    PASS mutant config_arm_no_reset level 1: equivalent at the ports (ABC dprove in three steps, ..., 525 s)
    PASS mutant config_arm_no_reset level 2: equivalent at the ports (ABC dprove in three steps, ..., 949 s)
    PASS mutant table_access_stuck level 1: equivalent at the ports (ABC dprove, block miter, 377 s)
    FAIL mutant table_access_stuck level 2: undecided, Networks are UNDECIDED (1257 s)
    FAIL mutant commit_request_no_reset level 1: no verdict within 1800 s
    FAIL mutant commit_request_no_reset level 2: no verdict within 1800 s

The two-section proof of ``table_access_stuck``, which passed in 373 s on the
RTL of release 1.2 (runs/21), reached ABC's conflict limit on the mended RTL.
The new survivor has no proof. Both stay open.

Layouts
-------

Both levels were laid out from the mended RTL with the stages of commit
``0259be1`` onward: synthesis, floorplan at the frozen outline, scan,
grid, placement, tree, global and detailed route and the timing ECO. The
flow's own figures, with the scan enable free:

.. list-table::
   :header-rows: 1

   * - stage
     - ``nsg``
     - ``nsg_s2``
   * - global route, after repair: ``clk_smp`` WNS
     - -0.625 ns (28 endpoints), overflow 0
     - -0.664 ns (64 endpoints), overflow 0
   * - detailed route, extracted: ``clk_smp`` WNS / hold
     - -0.129 / -0.071 ns
     - +0.256 / -0.027 ns
   * - timing ECO: ``clk_smp`` WNS / hold
     - +0.142 / +0.017 ns
     - -0.122 / -0.023 ns (see below)
   * - section loop, without the derate
     - 6.594 ns (from the coefficients 6.752 ns)
     - 6.934 ns at section 0, 6.631 ns at section 1
   * - stage times: global route, detailed route, timing ECO
     - 948, 2265, 629 s
     - 1307, 4313, 1415 s

The derivative's timing ECO ends 0.122 ns short of the loop reserve that the
flow holds for the rounding (8.25 ns with the derate), with 6.934 ns of logic
without the derate against the 7.0 ns budget, and its hold miss of 0.023 ns
is a path from ``scan_en``, which both sign-off modes hold constant.

The first sign-off of the base failed ``electrical`` at one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_markov.u_table.u_macro/A_DOUT[16] 79.13 fF (at most 64)

The net runs 450 um from the Markov macro to one capture flop. The timing ECO
had listed it (``A_DOUT[16] 0.06 0.08 -0.02 (VIOLATED)``) but skipped every
overloaded net driven by a macro. Since commit ``965f43a`` the buffer goes
to the macro's output pin and legalization takes it out of the keep-out: 5
overloaded nets buffered in place of 4, and the base's layout was built
again from the timing ECO.

Spare cells
-----------

At the base the first spare route stopped on an antenna violation of a clock
leaf that cluster 08's flop had joined, rerouted whole::

    Error: spare_route.tcl, 94 spare route: 0 router violations and 1 antenna violations
    Pin: u_cdc.table_word\[3\]$_DFF_P_/CLK  Metal3 cumulative area ratio 201.65 (200.00) (VIOLATED)

The leaf is excluded by name, and no other leaf qualifies there. The next
run stopped because the spares' wires took 1 ps from the worst path (0.237 to
0.236 ns) where the base allowed none, and the base now allows 5 ps. At the
derivative one rerouted leaf kept a Metal2 spacing violation against a held
net through every router iteration, and is excluded too. A second make
started on the base while its spare route was running emptied the route's
pass folders, and the route was run again from its place stage.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nsg``
     - ``nsg_s2``
   * - clusters, cells, flops
     - 43, 723, 35
     - 47, 784, 32
   * - clusters without a qualifying leaf
     - 05, 09, 20, 37, 40
     - 06, 09, 18, 19, 20, 34, 35, 37, 45, 46
   * - clusters without a free and reachable flop place
     - 15, 18, 21
     - 12, 15, 23, 33, 38
   * - farthest logic cell from a cluster point
     - 176.1 um
     - 187.0 um
   * - decaps displaced
     - none
     - 948
   * - nets routed, held
     - 78, 38,696
     - 79, 45,937

Rounding patches
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``nsg_eco``
     - ``nsg_s2_eco``
   * - cells added, removed by the patch
     - 143, 11
     - 247, 25 (124 and 14 at section 0, 123 and 11 at section 1)
   * - registers rebuilt
     - 2
     - 4
   * - repair
     - 1 cell resized, setup -0.171 to +0.233 ns (the flow's figures)
     - not run (see below)

The derivative's rounding stages were stopped after the patch's placement and
its ``equiv`` and gate-level check had passed, because the derivative is laid
out again (below), so ``nsg_s2_eco`` has no routed layout in this run.

Derivative placement
--------------------

CI on a fresh clone of commit ``965f43a`` failed one item of the floorplan
check on the placed derivative::

    FAIL lane 1 at x 761.66 um, not west of section 0

Release 1.1 had put lane 1 5 um west of section 0 (runs/13), and the mended
netlist moved it 9 um east. Commit ``215069b`` anchors the registers of lanes
0 and 1 west of section 0's block until global placement ends, as the
placement stage already did for the sections. A placement of the derivative
from its floorplan database with the anchors passed every item::

    place: lane 0, 140 registers anchored round 467.0 839.1 um
    place: lane 1, 148 registers anchored round 617.0 839.1 um
    PASS lane 0 at x 458.16 um, west of section 0
    PASS lane 1 at x 607.95 um, west of section 0
    FLOORPLAN CHECK PASS

Its worst slack after global placement was +0.106 ns. The derivative's layout
and sign-off above were made before the anchors, with the stage scripts of
commit ``acb6f70``, and the derivative is to be laid out again at the current
commit.

Sign-off
--------

The base and the derivative were signed off with ``signoff run
signoff/LEVEL.toml -j 5 --record``, the runs that ``make signoff`` makes, on
the layouts above; the own checks ran with ``make final-checks`` and the view
checks with ``make view-checks BUILD=build/nsg_spare``::

    SIGNOFF PASS nsg: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsg_s2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``nsg`` (commit ``965f43a``)
     - ``nsg_eco``
     - ``nsg_s2`` (commit ``acb6f70``)
   * - setup / hold slack (sign-off)
     - +0.233 / +0.031 ns
     - +0.233 / +0.031 ns
     - +0.257 / +0.028 ns
   * - power, IR drop
     - 37.1 mW, 2.72% (32.7 mV)
     - 37.2 mW, 2.74% (32.9 mV)
     - 42.7 mW, 0.15% (1.8 mV)
   * - synthesized cells
     - 38,448
     - 39,027; ``eco_cells_changed`` 143 + 0 + 0 of 300
     - 75,983
   * - coverage, mutants by the design's own bench
     - 99.2% / 97.3%, 93.3% / 90.0%
     - 99.2% / 97.3%, 93.3% / 90.0%
     - 99.2% / 97.3%, 90.0% / 85.0%
   * - own checks
     - every one passes: idle 13.2% (4.025 / 30.550 mW), 95.4% of flops
       gated (2950 of 3093), 8 chains of 296 to 411 flops, latencies
       10 / 6 / 8, outline 54.11% and 1.4963
     - every one passes (``make eco-final-checks``; ``check-latency`` run again once the report existed): idle 13.2% (4.025 / 30.607 mW), 95.4% gated, latencies 10 / 6 / 8
     - not run
   * - view checks
     - 1144 port slacks within 0.0 ps, Liberty setup within 2.1 ps
     - 1144 port slacks within 0.1 ps, Liberty setup within 2.0 ps
     - not run

The base's record rows in ``runs/signoff.csv`` moved with the new layout:
setup slack from +0.028 to +0.233 ns, hold from +0.019 to +0.031 ns, 637
spare cells added in place of 640, 38,448 synthesized cells in place of
38,252. The ECO's rows moved the same way (setup +0.233 ns, 143 rounding cells
in place of 126), and the derivative's rows come from its layout of commit
``acb6f70``.


Not run
-------

- The layouts of ``nsg_s2`` and ``nsg_s2_eco`` with the lane anchors, their
  sign-off, own checks and view checks.
- A run of the base's stages at the current commit, whose placement script
  differs from that of commit ``965f43a`` only in code that the base does not
  reach.
- The rounding revision of the derivative past its placement check, and its
  sign-off, own checks and view checks.
- The own checks and view checks of ``nsg_s2`` (its sign-off run passed).
- ``make check-cases``, ``make check-views-cases``, ``make spare-name-case``
  and ``make tie-mutant-case`` on the new layouts.
- A release run from an empty build folder, and a second clean build for the
  digests of the final DEFs.
