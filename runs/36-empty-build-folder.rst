Every level from an empty build folder
======================================

This record covers a build of all four levels from an empty build folder on
a new machine: ``make signoff SIGNOFF_FLAGS=--record`` at commit
``c53fd66`` (the global-route stage finished in a fresh session), which
stopped at the derivative's spare route; the spare route's change of commit
``8989d6b``; and the derivative's part of the target
(``make LEVEL=nsg_s2 signoff-derivative SIGNOFF_FLAGS=--record``) run again
at that commit, with every stage before the spare route kept from the first
run. Stage times are those of this machine, with both levels building side
by side at eight threads each.

Base and ECO
------------

Every stage of the base was built from an empty folder. Its databases equal
those of runs/33 (SHA-256)::

    b72b6f51...5b15dd6  build/nsg/5_gplace.odb     equal
    be1bfd17...cf2f1cf  build/nsg/7_dplace.odb     equal
    fc264c64...848acbb  build/nsg/8_cts.odb        equal
    1adf435d...367d06a  build/nsg/final.def        equal
    72a7e1ad...04def26  build/nsg_spare/final.def  equal

Stage times: synthesis 268 s, placement 96 s, clock tree 163 s, global route
431 s (the incremental route after repair ended without overflow, so the
stage took no fresh session), detailed route 835 s, timing ECO 306 s.

The sign-off runs, with ``--record``::

    SIGNOFF PASS nsg: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Their rows in ``runs/signoff.csv`` came out equal to the committed ones
(setup +0.233 ns, hold +0.031 ns, 37.1 mW at ``nsg``; +0.233 ns, +0.031 ns,
37.2 mW and 143 ECO cells at ``nsg_eco``). Every own check and view check
passed with the figures of runs/32: scan 296 to 411 flops a chain with 35
spare flops off, power ratio 13.2% at both, gating 95.4% (2950 of 3093),
latency 10 / 6 / 8, outline 54.11% and 1.4963, TopMetal2 clean, no decaps,
spares within 176.1 um, hand-off SDC within 0.0 ps and 0.1 ps, Liberty
views within 2.1 ps and 2.0 ps.

The spare route's change (below) is one of the stage's inputs, so ``make
spare-views eco`` ran the base's spare route and every later base stage
again. The base's spare route reached every net in its second pass, as in
the first run, and so did not take the new step. Its results equal those that
were signed off::

    72a7e1ad...04def26  build/nsg_spare/final.def  equal
    a7082a55...eb49b9e  build/nsg_spare/final.odb  equal
    e03866d9...76bfc34  build/nsg_eco/final.def    equal
    b5a1588e...bb49750  build/nsg_eco/final.odb    equal

Derivative: global route
------------------------

Since commit ``c53fd66`` the global-route stage ends its session after the
checkpoint when the incremental route after repair fails, and the stage's
recipe finishes it from the checkpoint in a fresh session with
``grt_resume.tcl``. The derivative took that path::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    grt: incremental route after repair failed (GRT-0116); the stage is finished from the checkpoint

    grt: every net is routed again
    Total          1139251        312912           27.47%             0 /  0 /  0

Antenna repair then inserted 58 jumpers and 76 diodes in two iterations,
with no violation left. The session's part took 1610 s and the fresh
session 93 s. The fresh session's figures (the flow's, scan enable free):
``clk_smp`` setup WNS -0.556 ns over 67 endpoints, hold +0.006 ns. The
database holds 45,928 instances with 76 antenna cells, as the resumed
database of runs/35 did, and is not that of runs/33 (45,921 with 67), which
was finished from the old stage's failed database.

A trial session on the base's clock-tree database routed every net inside an
open incremental session, repaired antennas (none were needed) and estimated
parasitics without EST-0104, so that error was not reproduced and its cause
was not found. Whatever the cause, the fresh session starts from the
checkpoint without the state of the failed incremental route.

Derivative: detailed route and timing ECO
-----------------------------------------

Detailed route 1784 s; timing ECO 1075 s with 25 cells added, resized or
moved. The timing ECO's figures (the flow's, with the 1.5 ns that the section
loop keeps for the rounding ECO): ``clk_smp`` setup WNS -0.021 ns on the
section 0 loop against that reserve, hold +0.032 ns. Logic into the section
states without the derate: section 0 loop 6.855 ns, 6.816 ns from the
coefficients; section 1 6.784 ns from the coefficients and 6.526 ns from its
states.

Derivative: spares
------------------

The spare placement gave 47 clusters, 782 spare cells, 30 flops, 17
clusters without a flop and 953 decaps displaced (runs/33: 783 cells, 31
flops, 945 decaps).

At commit ``c53fd66`` the spare route stopped after its three passes::

    spare connect: spare_28_tie_lo is open at spare_28_tielo_0/L_LO
    spare connect: 1 of 77 routed nets open
    spare route: 1 nets still open after 3 passes

In every pass the extraction left the pins ``A`` and ``B`` of
``spare_28_nor2_1_1`` unreached, with two different routes (the second and
third pass gave the same one). A scratch comparison of the routed net's
centre lines and vias with the pin rectangles of the LEF found all 31 pins
of the net joined in each pass's DEF; with one segment taken out, it found
two groups, as it must. In the SPEF, the branch to the two pins ends in a
node of its own, where the path to them starts at a via on
``spare_28_a21oi_1_0/A1``, at a point inside both rectangles of that pin.
Three trial extractions of the last pass's DEF, each with one change:

- the path to the two pins drawn the other way: the same two pins unreached
- the via on ``A1`` taken out: only ``A1`` unreached
- that path and the collinear one below it written as one segment: every
  pin reached

Since commit ``8989d6b`` a net that is still open after the last pass is
written with its collinear segments that meet end to end joined
(``scripts/join_segments.py``), which compares each net's shapes before and
after, and every routed net is extracted again::

    join: spare_28_tie_lo: 12 pairs of segments joined, shapes unchanged
    spare connect: 0 of 77 routed nets open
    PASS nets: 46047 nets held with their wires and every other section unchanged, 77 nets routed

``make spare-join-case`` joins the spare layout's routed nets once as they
are, which must pass, and once with the last joined segment of each net that
has a join dropped, which the comparison must find. At commit ``8989d6b``
the bad case dropped the first plain segment of such a net rather than a
joined one; since the next commit it drops a joined one, and the case
passed at both levels (the comparison failed at ``spare_00_tie_lo``).

Sign-off's spare goal of ``nsg_s2`` follows the new placement: 688 cells
added (782 less each cluster's tiehi and antenna cell).

Derivative: sign-off
--------------------

``make LEVEL=nsg_s2 signoff-derivative SIGNOFF_FLAGS=--record`` at commit
``8989d6b``::

    SIGNOFF PASS nsg_s2: 30 passed; not applicable: rebuilt, levels, faults, record

It took 1779 s. Figures written to ``runs/signoff.csv``, against the layout
of runs/34:

.. list-table::
   :header-rows: 1

   * - figure
     - runs/34
     - this layout
   * - setup slack, slow corner
     - +0.282 ns
     - +0.276 ns
   * - hold slack
     - +0.036 ns
     - +0.032 ns
   * - power on the workload
     - 42.6 mW
     - 42.6 mW (42.587)
   * - cell area
     - 689,470 um2
     - 689,305 um2
   * - spare cells added
     - 689
     - 688

The own checks and view checks of ``nsg_s2`` on this layout all passed::

    PASS scan: 8 chains of 296 to 474 flops each shift their pattern out after exactly their length, 30 spare flops off the chains
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 4.117 mW over full load 36.036 mW of standard cells is 11.4%, at most 15% (...)
    PASS gating: 3318 of 3466 flops (95.7%) behind sg13g2_slgcp_1 in build/nsg_s2_spare/final.odb, at least 90% required
    PASS latency: start 12 (specified 12), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, ...
    PASS outline: utilization 53.90% (target 54.0%) and aspect 1.4996 (target 1.50) on a 1813.92 x 1209.60 um core, ...
    PASS topmetal2: no shape on TopMetal2 or TopVia2 (...) in build/nsg_s2_spare/final.gds, top nsg
    PASS decaps: 45147 decaps of 525846 um2 in the final layout, 46100 of 537177 um2 at the start, 953 displaced by new cells
    PASS spares: 47 clusters, 782 spares, 30 flops, 17 clusters without a flop, every logic cell within 187.0 um of a cluster point (reach 200.0 um) ...
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.9, typ -2.3, fast -1.4 ps

Static IR drop 0.21% (2.48 mV) on VDD. ``make spare-join-case`` passed at
both levels.

Rounding revision
-----------------

The rounding patch on this derivative added 247 cells and removed 21, the
cells that the frozen exceptions of the rounding revision's sign-off file
name (``eco_removed`` in ``build/nsg_s2_eco/patch/edits.tcl``), so that file
is unchanged. Stage times: patch 1106 s, placement 65 s, route 662 s, repair
175 s. The route::

    clock hold: 1261 clock nets held, 247 of them without their non-default rule, 2 beside the patch free to move: clknet_4_14_0_u_shaper.active_clk clknet_4_15_0_u_mixer.mixer_clk
    eco route: 0 diodes added, 0 decaps taken out for them
    eco route: no router or antenna violations
    eco route: 1260 held clock nets keep their wires (240 of them put back from their copies, where the router had rewritten them with the same shapes), 1 beside the patch were moved: clknet_4_14_0_u_shaper.active_clk

The repair found nothing to repair::

    eco repair before: setup 0.276 ns in mode func, hold 0.032 ns, 0 nets of the patch with a slew, load or fanout violation
    eco repair: nothing to repair, the routed patch is final

Logic into the section states, routed, without the derate (the flow's
extraction): section 0 loop 7.714 ns and 7.676 ns from the coefficients,
section 1 at most 7.404 ns (from its coefficients).

``signoff run signoff/nsg_s2_eco.toml -j 5 --record`` on that layout, from
the same target::

    SIGNOFF PASS nsg_s2_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv``, against the layout of runs/35:

.. list-table::
   :header-rows: 1

   * - figure
     - runs/35
     - this layout
   * - setup slack, slow corner
     - +0.282 ns
     - +0.276 ns
   * - hold slack
     - +0.036 ns
     - +0.032 ns
   * - power on the workload
     - 42.7 mW
     - 42.7 mW (42.703)
   * - cell area
     - 691,551 um2
     - 691,386 um2
   * - ECO cells added, resized or moved
     - 247
     - 247

Static IR drop 0.21% (2.48 mV) on VDD. Every frozen item reported 0
changes and every exception matched a change.

A sign-off run with ``--record`` writes the figures that it measured even
when it fails: the runs of the derivative's levels in the first
``make signoff`` run, which found no layout, left only their bench and
synthesis rows in ``runs/signoff.csv`` until the runs above renewed them.

The own checks and view checks of ``nsg_s2_eco`` all passed::

    PASS scan: 8 chains of 296 to 474 flops each shift their pattern out after exactly their length, 30 spare flops off the chains
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 4.116 mW over full load 36.152 mW of standard cells is 11.4%, at most 15% (...)
    PASS gating: 3318 of 3466 flops (95.7%) behind sg13g2_slgcp_1 in build/nsg_s2_eco/final.odb, at least 90% required
    PASS latency: start 12 (specified 12), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, ...
    PASS outline: utilization 53.90% (target 54.0%) and aspect 1.4996 (target 1.50) on a 1813.92 x 1209.60 um core, ...
    PASS topmetal2: no shape on TopMetal2 or TopVia2 (...) in build/nsg_s2_eco/final.gds, top nsg
    PASS decaps: 44894 decaps of 522997 um2 in the final layout, 45147 of 525846 um2 at the start, 253 displaced by new cells
    PASS spares: 47 clusters, 782 spares, 30 flops, 17 clusters without a flop, every logic cell within 187.0 um of a cluster point (reach 200.0 um) ...
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.9, typ -2.3, fast -1.4 ps

The pictures ``doc/nsg_s2_layout.png`` and ``doc/nsg_s2_eco_layout.png``
were drawn again from these layouts by the recipes of ``make s2-image`` and
``make s2-rounding-image``.

Spare route at the next commit
------------------------------

The change of the bad case is a change of the spare route's inputs, so the
spare route of both levels ran again at that commit. The base's final DEF
and database and the derivative's final database came out byte for byte
equal to those that were signed off (the derivative's compared with the copy
that its sign-off run had read)::

    72a7e1ad...04def26  build/nsg_spare/final.def    equal
    a7082a55...eb49b9e  build/nsg_spare/final.odb    equal
    91505c3c...5ea24b4  build/nsg_s2_spare/final.odb equal

The stages after the spare route ran again at that commit at both levels,
and gave the signed-off ``nsg_eco`` and ``nsg_s2_eco`` again::

    e03866d9...76bfc34  build/nsg_eco/final.def     equal
    b5a1588e...bb49750  build/nsg_eco/final.odb     equal
    ac6899f1...b816698  build/nsg_s2_eco/final.def  equal
    124a3c67...410e25b  build/nsg_s2_eco/final.odb  equal

Derivative global route, a second time
--------------------------------------

The derivative's global-route stage ran a second time at commit
``585c6db``, in a copy of the build folder that held the stages up to the
clock tree, at eight threads beside the other runs. It again stopped its
session at GRT-0116 and finished from the checkpoint (1830 s and 87 s). Its
``9_grt_repaired.odb`` and ``9_grt.odb`` differ from the first build's byte
for byte, but written as DEF (``write_def``), the two ``9_grt.odb`` are
byte-identical. Its detailed route (2182 s) gave a ``10_route.odb`` that
is likewise byte-identical to the first build's as DEF, and its timing ECO
(1278 s) wrote a ``final.def`` equal to the first build's (SHA-256
``efea1338...71c7532``).

Not run
-------

- A single run of ``make signoff`` from an empty build folder at commit
  ``8989d6b``: its derivative part ran after the first run had stopped at
  the spare route, with the stages before the spare route kept, and its
  base part is the first run's together with the rerun of the base's stages
  after the spare route's change.
- Two builds of the derivative from empty build folders compared: the
  second build above started from the first's clock-tree database and ended
  at the timing ECO.

CI
--

``.ci/run`` on a fresh clone of commit ``8989d6b`` with an empty home folder
passed in 991 s, beside the sign-off run of ``nsg_s2_eco``.
