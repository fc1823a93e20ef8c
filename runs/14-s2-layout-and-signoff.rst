Derivative: layout and sign-off
===============================

The derivative's layout of the release 1.1 run (commit ``42f6206``, from an
empty build folder) carries every fix of runs/13: the section anchors, the
rebuffer runs kept at global route, a via stack under every TopMetal1 strap
on the rails under the Metal5 straps, decap cells, and the fanout split in the
timing ECO.

Flow
----

The derivative's stages in that run, with the logic delay into each
section's state D pins by start point (without the 5% derate, against the
plan's 7.0 ns):

.. list-table::
   :header-rows: 1

   * - stage
     - section 0: states / coefficients / feed stage / other (ns)
     - section 1: states / coefficients / feed stage / other (ns)
     - ``clk_smp`` setup / hold (ns), flow
   * - global placement
     - 7.739 / 7.536 / 6.273 / 1.743
     - 8.117 / 7.016 / 6.117 / 1.372
     - 
   * - clock tree, before repair
     - 7.714 / 7.615 / 6.395 / 1.737
     - 8.233 / 7.235 / 6.362 / 1.407
     - 
   * - clock tree
     - 6.721 / 6.638 / 5.648 / 1.900
     - 6.583 / 6.555 / 5.604 / 1.455
     - +0.179 / +0.069
   * - global route
     - 7.182 / 7.150 / 6.191 / 2.179
     - 7.076 / 7.118 / 6.019 / 1.629
     - -0.361 / +0.023
   * - detailed route, extracted
     - 6.627 / 6.682 / 5.767 / 2.114
     - 6.619 / 6.482 / 5.642 / 1.615
     - +0.474 / -0.001
   * - timing ECO, extracted
     - 6.830 / 6.682 / 5.767 / 2.112
     - 6.619 / 6.482 / 5.407 / 1.616
     - -0.097 / -0.025

Every path into the states stays within 7.0 ns after routing, so the 1.5 ns
reserve for the rounding is kept in both sections. The flow's setup figure
after the timing ECO is the loop reserve's own bound on section 0
(``set_max_delay 8.25``, which also counts the launch clock's arrival); the
sign-off constraints time that path against the period.

Global route needed no rebuffer removal and ended without overflow. Detailed
routing with the decaps ended with no router or antenna violation after two
antenna rounds::

    route: 55 decaps taken out beside 17 gates of 5 nets that fail the antenna check
    route: 0 decaps taken out beside 5 gates of 1 nets that fail the antenna check
    route: no router or antenna violations
    route: 46325 decaps, 539915 um^2

The timing ECO split the five nets over the fanout limit, changed 21 cells,
put back 46,283 of the 46,325 decaps and routed again with no violation::

    eco: 5 nets over the fanout limit split
    eco: 21 cells added, resized or moved, 41 nets rerouted
    eco: 46283 of 46325 decaps put back, the rest of their sites left to fillers
    eco: no router or antenna violations
    eco: 46283 decaps, 539408 um^2
    eco: clk_smp      hold  WNS -0.025 ns, TNS -0.031 ns, 2 failing endpoints

The two hold misses are scan shift paths inside section 1's feed stage
(``feed_q[29]`` to ``feed_q[3]/SCD`` at the fast corner). The split of the
feed stage's root clock buffer hung half its leaf buffers two stages deeper,
so those flops are clocked about 0.2 ns later than their neighbours, and the
hold repair before routing, on estimated wires, did not cover it. The split
of a clock net now hands all its loads, in groups, to new buffers, so that
every sink of the tree gets the same extra stage (commit after the release).

Decap cells
-----------

The decaps are placed in every free site before detailed routing, so the
router keeps its Metal1 clear of theirs (placed after routing they can break
the kit's M1.b). The kit's decaps are four and eight sites wide and cannot
tile every gap, so one-site fillers complete the fill and are taken out
again. Before each antenna repair, the decaps within 10 um of each gate of a
failing net, in its row and the rows above and below, are taken out, so that
the diode finds a site. The timing ECO notes every decap, removes it with the
fillers, and puts it back before its detailed route wherever no new, resized
or moved cell took its sites. The first release attempt stopped there: the
placer's view of the rows dated from the legalization before the decaps came
back, and the final fill laid 50,595 fillers over them
(``[ERROR DPL-0033] detailed placement checks failed``). A placement pass with
every cell locked after the decaps go back makes the placer read the rows
again and moves nothing, which a test on that database confirmed.

On a copy of the base's layout the same scheme kept DRC, LVS and antenna
clean with 39,177 decaps (461,964 um2), raised the power by 0.03 mW and the
idle ratio from 12.6% to 12.7%, and raised the drop on VDD from 2.52% to 3.17%
on the rails under the Metal5 straps, which the base's grid joins at one point.
The derivative's grid joins those rails at every TopMetal1 strap.

Sign-off
--------

``signoff run signoff/nsg_s2.toml --record`` on the build of the release
run, after the run with the release bars had been refused (runs/16)::

    PASS  electrical   19 of 19 items passed, 354 s
    FAIL  slack        34 of 36 items passed, 357 s
            fail hold/func/fast_1p32V_m40C: -0.024818 ns (at least 0), u_shaper.g_section[1].u_section.g_feed.feed_q[29]$_DFF_PN0_/Q to u_shaper.g_section[1].u_section.g_feed.feed_q[3]$_DFF_PN0_/SCD; 2 of ...
            fail hold/shift/fast_1p32V_m40C: -0.024829 ns (at least 0), ...
    PASS  power        4 of 4 items passed, 587 s
    PASS  lvs          14 of 14 items passed, 700 s
    PASS  ir           2 of 2 items passed, 745 s
    PASS  mutants      2 of 2 items passed, 1077 s
    PASS  drc          3 of 3 items passed, 1565 s
    SIGNOFF FAIL nsg_s2 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - trial layout (runs/13)
     - release run layout
   * - setup / hold slack (ns)
     - +0.342 / +0.029
     - +0.407 / -0.025
   * - fanout over the limit
     - 6 pins
     - none
   * - static IR drop, VDD / VSS
     - 3.44% / 2.89%
     - 0.20% (2.4 mV) / 0.11%
   * - power on the workload
     - 42.49 mW
     - 42.49 mW
   * - decap cells
     - none
     - 46,283, 539,408 um2
   * - logic cells, cell area
     - 
     - 37,522, 680,231 um2
   * - coverage, lines / branches
     - 
     - 99.4% / 97.5%
   * - mutants, all / control
     - 
     - 93.3% / 95.0% (90.0% by the design's own bench)

The via stacks under the TopMetal1 straps took the drop on VDD from 3.44% to
0.20%, with the decaps in place. Every check but ``slack`` passed, DRC, LVS
and antenna among them, so the decaps leave the layout clean. The hold miss
is the one the flow reported after its timing ECO (section Flow).

With the balanced clock split, the timing ECO on a copy of this run's routed
database reported +0.023 ns of hold, and a sign-off run of that layout
(``-D layout=...``, without the function checks) passed ``slack`` with
36 of 36 items, with setup +0.464 ns and hold +0.023 ns, together with every
other layout, timing and logic check it ran (23 of 23, DRC, LVS, IR at 0.20%
and gate-level simulation among them)::

    PASS  slack        36 of 36 items passed, 97 s
    PASS  drc          3 of 3 items passed, 1627 s
    SIGNOFF PARTIAL nsg_s2 (not signed off): 23 passed; not run: lock, design, bench, coverage, mutants, frozen, rebuilt, levels, goals, faults, record

That layout is not the product of a clean rebuild, so the derivative is not
signed off until a release run on commit c7639b6 or later repeats it.

Own checks
----------

The own checks on the derivative's final netlist, with its typical-corner
SPEF, from ``make signoff``::

    PASS scan: 8 chains of 294 to 469 flops each shift their pattern out after exactly their length
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 4.234 mW over full load 35.955 mW of standard cells is 11.8%, at most 15%
    PASS gating: 3256 of 3399 flops (95.8%) behind sg13g2_slgcp_1 in build/nsg_s2/final.odb, at least 90% required
    PASS outline: utilization 53.99% (target 54.0%) and aspect 1.4996 (target 1.50) on a 1813.92 x 1209.60 um core
    PASS topmetal2: no shape on TopMetal2 or TopVia2 in build/nsg_s2/final.gds
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.3, typ -1.7, fast -1.6 ps

The latency check failed in that run because the sign-off run whose report it
reads had been refused. Run again on the report of the recording run:

    PASS latency: start 12 (specified 12), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, from build/signoff/nsg_s2/report.json

With the decaps in place the idle ratio is 11.8% (the base's is 12.6%, without
decaps). The chains on ``clk_fab`` are the shortest (294 flops), as in the
base.
