Derivative sign-off, rounding revision with held clock nets
===========================================================

This record covers the sign-off of ``nsg_s2`` on its layout with the lane
anchors (runs/33), the rounding revision ``nsg_s2_eco`` on that layout, and
the mutant proofs after the change of induction's conflict limits.

``nsg_s2``
----------

``signoff run signoff/nsg_s2.toml -j 5 --record`` on the layout of runs/33
(build folder ``build/nsg_s2_spare``, whose stage stamps match the stage
scripts of the current commit)::

    SIGNOFF PASS nsg_s2: 30 passed; not applicable: rebuilt, levels, faults, record

It took 3500 s, most of it in ``drc``. The figures that moved against the
layout of commit ``acb6f70`` (runs/32), as recorded in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - commit ``acb6f70``
     - this layout
   * - setup slack, slow corner
     - +0.257 ns
     - +0.282 ns
   * - hold slack, fast corner
     - +0.028 ns
     - +0.036 ns
   * - power on the workload
     - 42.7 mW
     - 42.6 mW
   * - static IR drop
     - 0.15%
     - 0.22% (2.6 mV)
   * - cell area
     - 687,908 um2
     - 689,470 um2
   * - wire length
     - 2.194 m
     - 2.272 m
   * - spare cells added (sign-off's count)
     - 690
     - 689

Coverage (99.2% of lines, 97.3% of branches) and mutants (90.0% / 85.0% by
the design's own bench, survivors 22, 101 and 106) are unchanged.

The own checks (``make s2-final-checks``) and view checks (``make
s2-view-checks BUILD=build/nsg_s2_spare``) on this layout::

    PASS scan: 8 chains of 296 to 474 flops each shift their pattern out after exactly their length, 31 spare flops off the chains
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 4.113 mW over full load 36.049 mW of standard cells is 11.4%, at most 15% (...)
    PASS gating: 3319 of 3467 flops (95.7%) behind sg13g2_slgcp_1 in build/nsg_s2_spare/final.odb, at least 90% required
    PASS latency: start 12 (specified 12), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, ...
    PASS outline: utilization 53.90% (target 54.0%) and aspect 1.4996 (target 1.50) on a 1813.92 x 1209.60 um core, ...
    PASS topmetal2: no shape on TopMetal2 or TopVia2 (...) in build/nsg_s2_spare/final.gds, top nsg
    PASS decaps: 45070 decaps of 524862 um2 in the final layout, 46015 of 536124 um2 at the start, 945 displaced by new cells
    PASS spares: 47 clusters, 783 spares, 31 flops, 16 clusters without a flop, every logic cell within 187.0 um of a cluster point (reach 200.0 um) ...
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.9, typ -1.8, fast -1.3 ps

``make s2-image`` drew ``doc/nsg_s2_layout.png`` from this layout.

``nsg_s2_eco``: first route of the patch
----------------------------------------

With the frozen exceptions renewed from the patch (19 gates, placement buffer
``place10619`` and repair buffer ``rebuffer15989``), ``make
s2-rounding-views`` placed the patch (132 s), passed sign-off's ``equiv`` (6
of 6) and gate-level ``test=lanes`` (2 of 2) on the placed netlist, and
routed it (1582 s). The repair stage then stopped (1460 s)::

    eco final: setup -0.193 ns, hold 0.036 ns, 0 nets of the patch with a slew, load or fanout violation
    Error: rounding_repair.tcl, 131 eco: misses remain after the repair of the patch's nets

The one failing endpoint was ``u_shaper.u_coef_gate.u_cell/SCE``, from the
port ``scan_en``, which the flow times with the scan enable free at the
100 MHz clock. The spare stage's database already missed the same path by
0.108 ns; sign-off, which holds ``scan_en`` at 0 in mode func and at 1 in
mode shift, does not time it. The path's data arrival was the same to 14 ps,
but its capture clock arrived 50 ps earlier: the input delay of ``clk_smp``
fell from 0.454 to 0.404 ns with the root net's load (0.196 to 0.174 pF). A
comparison of the two final DEFs showed that the incremental route had
rewritten 98 clock nets, 39 of them beyond the loss of the non-default rule's
tapers, ``clk_smp``'s root net among them (a 390 um Metal3 run replaced by a
Metal5 one), although no cell of the patch touches a clock net. The
specification freezes the clock tree for the ECO.

Two changes followed, in ``flow/scripts/rounding_clocks.tcl``,
``rounding_route.tcl`` and ``rounding_repair.tcl``:

- Every clock net that the patch does not touch is held while the patch is
  routed: made special with its wires copied as special wires, so that the
  router keeps them as obstacles, and released afterwards. The stage stops if
  a held net's wires changed. A session that destroyed ``clk_smp``'s wire
  while it was held was stopped by that check, as it must be.
- The repair judges and repairs setup in mode func (``scan_en`` and
  ``scan_mode`` at 0), and hold with the scan enable free.

Two attempts of the new route stage failed before routing and are part of
this record:

- Held before the incremental global route, the nets kept their guides, and
  the detailed router stopped on them (``DRT-0218 Guide is not connected to
  design``) after 271 s.
- Held before the incremental global route with their guides cleared, the
  special wires moved the patch's legalized cells, and the stage stopped
  because the cells were not where the place stage had put them (the proofs
  and gate-level runs were made on that placement).

The stage now holds the nets once the patch is placed, and clears the held
nets' guides before each detailed route, since the incremental global route
writes guides for every net it held when it opened (a session showed guides
on all 1261 held nets after ``global_route -end_incremental``, and none once
cleared).

``nsg_s2_eco``: route with the clock nets held
----------------------------------------------

With all 1261 clock nets held, the detailed route of the patch went from 1594
violations to 22 in four iterations and then stayed at 18 (13 Metal2
spacing, 4 Metal2 shorts, 1 Metal5 spacing) through iterations 5 to 9, each
taking about 7 minutes. The run was stopped in its tenth iteration, 50
minutes in, as not converging; the router's report of the 18 violations is
written only at its end, so they were not read. A session that placed the
patch and compared the held nets' shapes with the new cells found three
clock nets with Metal2 wires or a Via2 within 0.5 um of a new cell
(``clknet_4_14_0_u_shaper.active_clk``, ``clknet_4_15_0_u_mixer.mixer_clk``,
``clknet_5_2_0_u_shaper.active_clk``), where a held wire can block the access
to a new cell's pins. The stage now leaves those nets to the router and names
them, and holds the other 1258.

That route, with 1258 clock nets held, went the same way: 1613 violations,
then 57, then 18, 18 and 14 in iterations 3 to 5, and it was stopped after 35
minutes. A run of the same stage script with the router's iterations limited
to five (an ad hoc copy, whose report was read and not kept) wrote the 18
violations that remained::

    18 Metal Spacing: 16 on Metal2, 1 on Metal3, 1 on Metal5

Each is between a held clock net and a regular net, and none of the regular
nets is a net of the patch or one that the patch edits (for example
``_066167_`` and ``net13130`` beside ``clknet_3_2__leaf_u_cdc.hold_clk``,
``_017619_`` beside ``clknet_1_0__leaf_u_ahb.g_state[13].state_clk``, one
against the macro ``u_classa.u_table.u_macro``). They lie all over the die,
not beside the new cells. So the router finds spacing markers between the
released layout's clock wires and untouched signal wires once the clock
wires are held as special wires, and in the first route, with the clock
nets free, it probably cleared such markers by rewriting clock nets, which
would explain the 98 rewritten clock nets far from the patch. Whether the
markers exist in the released layout as the router reads it, or arise from
the special copies (merged shapes read as wider metal, or the clock nets'
non-default rule), was not found. Sign-off's ``drc`` and ``routing`` passed
on that layout.

Mutant proofs
-------------

The two-section ``table_access_stuck`` proof stayed in PDR without a verdict
after induction had merged too little at its first step: 3854 registers and
84,102 nodes after K = 1, against 2170 and 18,881 in the trial that passed.
Induction's conflict limit at a node (ABC's ``-C``, 1,000 by default) was the
cause: with ``-C 10000`` the same miter reached 2170 registers at K = 1 and
was proved in 721 s. ``make mutant-proofs`` with ``-C 10000 -G 50000000``
gave::

    PASS mutant table_access_stuck level 1: equivalent at the ports (ABC dprove, block miter, 718 s)
    PASS mutant commit_request_no_reset level 1: equivalent at the outputs of nsg_cdc (ABC dprove, cdc_rated miter, 90 s)
    PASS mutant table_access_stuck level 2: equivalent at the ports (ABC dprove, block miter, 874 s)
    PASS mutant commit_request_no_reset level 2: equivalent at the outputs of nsg_cdc (ABC dprove, cdc_rated miter, 83 s)
    PASS mutant config_arm_no_reset level 1: equivalent at the ports (ABC dprove in three steps, ..., 1620 s)
    PASS mutant config_arm_no_reset level 2: equivalent at the ports (ABC dprove in three steps, ..., 2937 s)

The ``config_arm`` proofs took longer than at the earlier limits (531 and
993 s), within the time-out of 3600 s for each step. ``make
mutant-proofs-case`` with the same limits::

    FAIL mutant high_select_inverted level 1: counterexample, ... was asserted in frame 62. (409 s, ...)
    FAIL mutant capture_ungated level 1: counterexample, ... was asserted in frame 47. (73 s, ...)
    mutant-proofs-case: the proofs of high_select_inverted and capture_ungated fail with a counterexample, as they must

The router's view of the released layout
----------------------------------------

Four sessions read the derivative's final DEF (``build/nsg_s2_spare``) with
its guides, took the fillers out, changed nothing else, and ran the detailed
router's first iteration, which only checks (7 threads each, ad hoc copies
of the stage's loading):

.. list-table::
   :header-rows: 1

   * - clock nets
     - violations the router finds
   * - regular, as released
     - 308 spacing (206 Metal1, 93 Metal2, 9 Metal3), 286 of them on clock
       nets, many against the ``VDD`` rails
   * - regular, the non-default rule taken off the 247 nets that have it
     - 0
   * - special, with their wires copied as special wires
     - 880 spacing (593 Metal2, 266 Metal3, 15 Metal4, 6 Metal5)
   * - special, and without the non-default rule
     - 880, the same

So the markers that the router clears by rewriting clock nets are those of
the tree's non-default rule (double spacing), which sign-off does not apply
(its ``routing`` check holds such nets to the LEF's spacing) and whose DRC
passed; and the special copies make markers of their own, whatever the rule.
The route stage now holds the clock nets by taking off the non-default rule
while the patch is routed and putting it back afterwards, and requires every
clock net's wires to be unchanged, but for the nets with wires within 0.5 um
of a new cell, which the router may move and which the stage names. A session
showed the hold and release keep all 1261 nets' wires and stop on a net whose
wire was destroyed.

``make s2-rounding-views`` with that stage (commit ``b800304``) routed the
patch in 1309 s: 372, then 23, then 0 violations, no antenna violation, and::

    clock hold: 1261 clock nets held, 247 of them without their non-default rule, 3 beside the patch free to move: ...
    eco route: 1258 held clock nets keep their wires, 3 beside the patch were free to move
    eco route: setup -0.108 ns before, -0.126 ns after, hold 0.036 ns before, 0.036 ns after, 0 new electrical violations

(The setup figures are the flow's, with the scan enable free.) A comparison of
the routed DEF with the released one finds the wires of two clock nets
changed, both beside the patch (``clknet_4_14_0_u_shaper.active_clk`` and
``clknet_5_2_0_u_shaper.active_clk``), and every other clock net's path
coordinates equal. But 239 clock nets now mark every segment ``TAPER`` (the
default rule), where the released DEF marked a few: ``clk_smp`` has 131
tapered items where it had 5. Taking the rule off and putting it back on the
net leaves its segments encoded with the default rule, so the DEF and the
database describe those wires without the tree's rule. The shapes that the
stage compares are equal; whether the widths or only the rule annotation
differ was not checked, nor how sign-off's ``frozen`` and ``routing`` checks
read them. The repair stage (237 s) found nothing to repair::

    eco repair before: setup 0.281 ns in mode func, hold 0.036 ns, 0 nets of the patch with a slew, load or fanout violation
    eco repair: nothing to repair, the routed patch is final

Logic into the section states, routed, without the derate: section 0 loop
7.62 ns and 7.64 ns from the coefficients, section 1 at most 7.27 ns (the
flow's extraction). The GDS and views stage was running when the session
stopped; it, the sign-off run, the own checks and the view checks of
``nsg_s2_eco`` are not part of this record.

CI
--

``.ci/run`` on a fresh clone of commit ``1767c51`` with an empty home folder
passed in 1859 s, at a lower priority while the rounding route shared the
machine.
