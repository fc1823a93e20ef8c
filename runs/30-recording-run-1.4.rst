Recording run of release 1.4
============================

``make signoff SIGNOFF_FLAGS=--record`` ran in the development build on the
release sources of commit ``c925ce6`` (the spare route with every patch held,
runs/29). It built what that commit changed: the window stamps of the
development build were those of runs/28, whose DEFs equal their release 1.2
digests, and the spare, ECO and rounding stages ran again. The run started at
13:10 and ended at about 15:00, beside a second build from an empty folder
(runs/31) that shared the machine at a lower priority, so its stage times are
not those of an idle machine (``nsg_s2_eco`` route 1662 s, repair 852 s).
Its rows went into ``runs/signoff.csv`` by commit ``8b9af47``.

Sign-off
--------

Every level read SIGNOFF PASS with 30 checks; ``record`` does not apply while
recording, and ``rebuilt``, ``levels`` and ``faults`` do not apply to these
configurations::

    SIGNOFF PASS nsg: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsg_s2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsg_s2_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``routing`` and ``drc`` passed at both spare layouts, which runs/28 had
failed, and the goals held::

    PASS  routing      6 of 6 items passed, 686 s        (nsg)
    PASS  drc          3 of 3 items passed, 1908 s       (nsg)
    PASS  routing      6 of 6 items passed, 764 s        (nsg_s2)
    PASS  drc          3 of 3 items passed, 2341 s       (nsg_s2)
      goals spare_cells_added/min : 640 (at least 640)   (nsg; 696 at nsg_s2)
      goals eco_cells_changed : 126 (at most 300)        (nsg_eco; 244 at nsg_s2_eco)

Coverage and mutants in this run count the guard benches, since it is not a
release run: 99.35% of lines and 97.54% of branches at every level, 29 of 30
mutants and 19 of 20 control mutants caught at every level.

.. list-table:: Rows renewed in ``runs/signoff.csv`` (release 1.3 row, release 1.4 row)
   :header-rows: 1

   * - figure
     - ``nsg``
     - ``nsg_eco``
     - ``nsg_s2``
     - ``nsg_s2_eco``
   * - setup slack (ns)
     - 0.014484, 0.027793
     - 0.01425, 0.027559
     - 0.463394, 0.462537
     - 0.463533, 0.46376
   * - hold slack (ns)
     - 0.019164, 0.019214
     - 0.019589, 0.019651
     - 0.02203, 0.022319
     - 0.022743, 0.022812
   * - power (mW)
     - 37.0197, 37.1167
     - 37.0702, 37.1673
     - 42.4857, 42.5552
     - 42.6042, 42.6725
   * - cell area (um2)
     - 569,836, 578,569
     - 570,939, 579,672
     - 680,237, 689,557
     - 682,392, 691,733
   * - wire length (um)
     - 1.8987e+06, 1.90464e+06
     - 1.90376e+06, 1.90974e+06
     - 2.20986e+06, 2.21634e+06
     - 2.22175e+06, 2.22837e+06
   * - change size
     - ``window_cells_changed`` 1, ``spare_cells_added`` 640
     - ``eco_cells_changed`` 126, 126
     - ``window_cells_changed`` 2, ``spare_cells_added`` 696
     - ``eco_cells_changed`` 243, 244

The ``window_cells_changed`` rows leave the base levels, whose configurations
now judge the spare layouts, and stay in the release 1.2 record (runs/23).

Rounding revisions on the spare bases
-------------------------------------

``nsg_eco``: 126 cells added and 9 removed, 227 nets rerouted, no router or
antenna violation, nothing to repair (``eco repair: setup 0.028 ns, hold
0.020 ns, 0 overloaded nets``). Its section loop reads 7.854 ns of logic
without the derate (release 1.3: 7.83 ns).

``nsg_s2_eco``: the patch rebuilt four registers, with 242 cells added and 20
removed, 428 nets rerouted; the route added 3 antenna diodes and took 51
decaps out for them, and the repair added 2 cells on 4 nets. Sign-off's
``eco_cells_changed`` reads 244 and leaves out the 3 diodes, so 247 cells of
the 300 are added, resized or moved. Its section states read 7.731 ns
(section 0) and 7.410 ns (section 1) without the derate (release 1.3: 7.71
and 7.40 ns).

Own checks and view checks
--------------------------

At ``nsg``, ``nsg_eco`` and ``nsg_s2`` every own check and view check
passed::

    PASS scan: 8 chains of 294 to 406 flops each shift their pattern out after exactly their length, 38 spare flops off the chains
    PASS power: idle 3.850 mW over full load 30.550 mW of standard cells is 12.6%, at most 15% ...
    PASS gating: 2921 of 3059 flops (95.5%) behind sg13g2_slgcp_1 in build/nsg_spare/final.odb, at least 90% required
    PASS latency: start 10 (specified 10), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, ...
    PASS outline: utilization 54.00% (target 54.0%) and aspect 1.4963 (target 1.50) on a 1668.48 x 1115.10 um core, ...
    PASS topmetal2: no shape on TopMetal2 or TopVia2 ... in build/nsg_spare/final.gds, top nsg
    PASS decaps: 0 decaps of 0 um2 in the final layout, 0 of 0 um2 at the start, 0 displaced by new cells
    PASS spares: 43 clusters, 726 spares, 38 flops, 5 clusters without a flop, every logic cell within 176.3 um of a cluster point (reach 200.0 um) in build/nsg_spare/final.odb
    PASS power: idle 3.850 mW over full load 30.601 mW of standard cells is 12.6%, at most 15% ...   (nsg_eco)
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -1.8, typ -1.2, fast -0.8 ps
    PASS power: idle 4.237 mW over full load 36.022 mW of standard cells is 11.8%, at most 15% ...   (nsg_s2)
    PASS gating: 3294 of 3437 flops (95.8%) behind sg13g2_slgcp_1 in build/nsg_s2_spare/final.odb, at least 90% required
    PASS decaps: 45309 decaps of 527816 um2 in the final layout, 46283 of 539403 um2 at the start, 974 displaced by new cells
    PASS spares: 47 clusters, 790 spares, 38 flops, 9 clusters without a flop, every logic cell within 186.8 um of a cluster point (reach 200.0 um) in build/nsg_s2_spare/final.odb
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.3, typ -1.6, fast -1.6 ps

At ``nsg_s2_eco`` every own check and view check passed as well::

    PASS power: idle 4.236 mW over full load 36.139 mW of standard cells is 11.7%, at most 15% ...
    PASS gating: 3294 of 3437 flops (95.8%) behind sg13g2_slgcp_1 in build/nsg_s2_eco/final.odb, at least 90% required
    PASS decaps: 44989 decaps of 524122 um2 in the final layout, 45309 of 527816 um2 at the start, 320 displaced by new cells
    PASS spares: 47 clusters, 790 spares, 38 flops, 9 clusters without a flop, every logic cell within 186.8 um of a cluster point (reach 200.0 um) in build/nsg_s2_eco/final.odb
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.3, typ -1.6, fast -1.5 ps

The window layouts of both bases equalled their release 1.2 digests at the
end of the run, and the target ended with status 0::

    PASS digest: build/nsg_window/final.def of nsg_window equals the released DEF (SHA-256 2f631b0d141bc6299e363830bb277ac20ab05a4f524612866130e8c7d1994906)
    PASS digest: build/nsg_s2_window/final.def of nsg_s2_window equals the released DEF (SHA-256 dd211433a7ccf477ff0e4a44c3eb92b25ac188701fa9a3a75c50192848b2eaa7)

``make check-cases`` and ``make s2-check-cases`` ran on the development
build's spare layouts of the same commit and ended with ``PASS cases: every
check gave the expected result on its bad and clean inputs`` at both levels,
the spare and off-chain cases among them (the base's lines)::

    FAIL scan: 1 flops outside every chain, such as u_shaper.g_section\[0\].u_section.c1_two\[3\]$_DFF_PN0_
    FAIL spares: 1 miss in build/checks/cases/spare_removed.odb (1 spares missing), first: spare_00_a21oi_1_0 is missing
    FAIL spares: 1 miss in build/checks/cases/spare_input_on_logic.odb (1 spare inputs off the tie net), first: spare_00_a21oi_1_0/A1 is on net11854, not on spare_00_tie_lo
    PASS cases: every check gave the expected result on its bad and clean inputs

Pictures
--------

``make image``, ``make s2-image`` and ``make s2-rounding-image`` drew the
three pictures of the README from this build. The first two came out byte for
byte as committed before (the spare placement did not change), and the third
now shows ``nsg_s2_eco`` on the spare base with its 47 clusters.
