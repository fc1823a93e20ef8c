ECO revision: the rounding patch on the routed base
===================================================

The ECO revision ``nsg_eco`` rounds each section's state write-back half to
even (specification, section ECO). It is built by ``make eco`` from the
signed-off base layout of commit c48b564, with the RTL of commit ec9eaeb and
the patches of ``eco/``. The base's scripts, settings and limits were left as
they are. This record covers the first build of the level and its first whole
sign-off run.

Patch on the routed netlist
---------------------------

The trial of runs 08 matched nets on the synthesized netlist. Repair and
routing have since added buffers, resized drivers and split nets, so the patch
is now computed on the netlist of ``build/nsg/final.odb`` (94,264 cells with
fill and antenna cells). ``eco/netlist_patch.py`` found the same two rounds as
in the trial::

    round 0: 4 entry points, 1 registers rebuilt, 109 generic cells, proof NOT EQUIVALENT (u_shaper.g_section[0].u_section.y1[0])
    round 1: 4 entry points, 2 registers rebuilt, 187 generic cells, proof EQUIVALENT
    mapped patch: proof EQUIVALENT
    entry points: u_shaper.g_section[0].u_section.g_feed.sum0_d[11] (2 loads, inverted), ...sum0_d[44] (2 loads, inverted), ...feed_d[44] (1 loads), ...feed_d[11] (1 loads)
    registers rebuilt: u_shaper.g_section[0].u_section.y0[0], u_shaper.g_section[0].u_section.y1[0]
    cells added 126, removed 9, drivers with more loads 75
    edits: 126 cells added, 9 removed, 429 pins connected, 82 existing nets, 126 new nets

The first attempt also removed ``ahb_htrans_0__buffer11563`` and one more
cell. Both drive nothing in the base (``ahb_htrans[0]`` is unread), so the
sweep took them as logic that the patch had freed. The sweep now keeps every
cell that was already without loads before the patch, and removes only what
the patch frees. The nine removed cells are the last gates of the old
next-state logic of ``y0[0]`` and ``y1[0]``, the placement buffer in front of
``y1[0]``, and two gates whose values the rounded feed-stage terms replace.

``eco/netlist_edits.py`` turns the difference of the two netlists into edits
that name every existing net by its driver's pin or its port, so no wire name
of the netlist is needed in the database.

Placement and routing
---------------------

``flow/scripts/eco_route.tcl`` reads the base with its own extracted
parasitics, removes the fillers, applies the edits, places each new cell at
the mean of the cells that it connects to, and legalizes with every other
cell locked::

    eco: 126 cells added, 9 removed, 429 pins connected, 9 nets emptied
    eco: legalization moved the new cells by 19.9 um at most, 4.8 um at the median
    eco route: 126 cells added, resized or moved, 227 nets rerouted
    [INFO DRT-0199]   Number of violations = 493.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco route: no router or antenna violations

The incremental global route wrote no congestion report, and detailed
routing took 2.4 minutes. The whole stage took 282 s at 8 threads.
``flow/scripts/eco_repair.tcl`` then found nothing to repair::

    eco repair: setup 0.015 ns, hold 0.020 ns, 0 overloaded nets
    eco repair: nothing to repair, the routed patch is final

Before and after
----------------

The loop is the worst path between the section state registers at the slow
corner, from the launching register's output to the capturing register's
input. It was read on the flow's extraction and again with sign-off's own
slow and fast parasitics, which gave the same figures. The other rows are
from the sign-off runs (``nsg`` of commit c48b564 and ``nsg_eco`` here).

.. list-table::
   :header-rows: 1

   * - figure
     - base ``nsg``
     - ECO ``nsg_eco``
   * - setup WNS, func, slow corner (ns)
     - +0.015
     - +0.015
   * - TNS (ns)
     - 0
     - 0
   * - hold WNS, func, fast corner (ns)
     - +0.019
     - +0.020
   * - hold WNS, shift, fast corner (ns)
     - +0.032
     - +0.032
   * - loop logic with derate / without (ns)
     - 7.156 / 6.815
     - 8.198 / 7.808
   * - loop slack against the period (ns)
     - +1.760
     - +0.680
   * - cells added / removed / resized / moved
     - 
     - 126 / 9 / 0 / 0
   * - nets rerouted (sign-off figure)
     - 
     - 381
   * - ``eco_cells_changed`` (at most 300)
     - 
     - 126
   * - DRC (KLayout deck), router violations
     - 0, 0
     - 0, 0
   * - global route overflow
     - 0
     - no congestion report
   * - logic cells, cell area (um2)
     - 31,257, 569,830
     - 31,437, 570,937
   * - power on the workload (mW)
     - 37.0
     - 37.1

The rounding adds 0.99 ns to the loop. The worst loop path now ends at
``y1[0]``, whose next state takes the tie test. Without the derate the loop
takes 7.808 ns, inside the plan's 8.5 ns (7.0 ns and the 1.5 ns reserve). The
worst setup path of the block is still the envelope address, as in the base.

Sign-off
--------

``signoff run signoff/nsg_eco.toml -j 8`` on this layout::

    PASS  equiv        6 of 6 items passed, 100 s
    FAIL  frozen       5 of 6 items passed, 122 s
            fail placement: 9 changes: _53504_ (removed), _53505_ (removed), _53506_ (removed), _55611_ (removed), _56398_ (removed) and 4 more
    PASS  slack        36 of 36 items passed, 128 s
    PASS  gatesim      22 of 22 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 462 s
    PASS  drc          3 of 3 items passed, 994 s
    PASS  goals        3 of 3 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nsg_eco: run once with --record, and commit it
    figures: ... cells_added=126 cells_removed=9 cells_resized=0 cells_moved=0 nets_rerouted=381 ... eco_cells_changed=126
    SIGNOFF FAIL nsg_eco (not signed off): 29 passed; failed: frozen, record

Every other check passed: the bench of the ECO RTL (15 runs, ``ROUND_EVEN``
set), the proof of the routed patch against the ECO RTL synthesized afresh
(``equiv``) and against the ECO RTL itself (``rtl``), the ports, pins, pin
order, outline and clock tree of the base, and placement, routing, antennas,
the grid, IR drop, power, LVS and DRC. The nine placement changes are the
removed cells. They are now named under the frozen table's exceptions with
their reason, and no start cell moved. The record had no row for the new
level, and the next whole run writes it.

The project's own checks on the ECO's final netlist all passed::

    PASS scan: 8 chains of 294 to 406 flops each shift their pattern out after exactly their length
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 3.822 mW over full load 30.494 mW of standard cells is 12.5%, at most 15%
    PASS gating: 2883 of 3021 flops (95.4%) behind sg13g2_slgcp_1 in build/nsg_eco/final.odb, at least 90% required
    PASS latency: start 10 (specified 10), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12
    PASS outline: utilization 54.00% (target 54.0%) and aspect 1.4963 (target 1.50) on a 1668.48 x 1115.10 um core
    PASS topmetal2: no shape on TopMetal2 or TopVia2 (layers TopVia2 133, TopMetal2 134, every datatype) in build/nsg_eco/final.gds

Open and unchecked
------------------

- The ECO bench of this run was copied from the working tree while the bench
  additions of the same pass were still in progress, and had no directed tie
  case of sum 0 and no extra run with the SRAM enable guard. The whole run
  of both levels after them is in runs 10.
- The placement of new cells starts from the mean of their neighbours and
  was not compared with any other start.
- The ECO was not built at two or three sections.
