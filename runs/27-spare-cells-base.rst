Spare cells at the base
=======================

The spare stages (``make spare-place``, ``spare-route``) put 43 clusters of
spare cells into the release 1.2 layout of ``nsg`` (Noise synthesizer
specification, section Spare cells). The place stage holds the window DEF to
its release 1.2 digest, reads it into a fresh database, plans the grid and the
flops' leaves, and places the spares. The route stage routes the tie nets and
the leaves with every other net held, and the final stage extracts the result
and checks the leaves. This record follows the trial at ``nsg`` in the order
in which its faults were found.

Placement
---------

The first placement gave the cells to the detailed placer, with every other
cell locked, at a cluster radius of 40 um. A flop landed 42 um from its point
and the stage stopped::

    Error: spare_place.tcl, 281 spare: spare_21_sdfrbpq_1_0 lies 42.0 um from its cluster point

The first leaf search took leaves whose driver stood within 100 um of the
cluster point and left 14 of 43 clusters without a flop, all for want of a
leaf of their domain there. Measured to the leaf's nearest pin and within
120 um, 6 were left.

Routing with held nets
----------------------

The first route made every other net special and routed the rest. Sign-off's
``routing`` check then found the new nets crossing released wires, since the
router reads no regular wires of a special net::

    FAIL  routing      4 of 11 items passed, 225 s
            fail shorts: 583 shorts: clknet_3_0__leaf_u_cdc.hold_clk to config_length[2] on Metal2 ...

The leaves had kept their own wires, which the router took as finished, so
the flops' clock pins were never reached (``parasitics``: 37 of 38,665 loaded
nets with partial parasitics, all of them leaves). The same session's
extraction saw only the routed nets, since the router had dropped the held
nets' wires, and gave a setup slack of 1.602 ns and a hold slack of -0.421 ns.

Three changes followed: each held net's wire shapes are copied as special
wire shapes before routing; each routed net loses its wires first; and the
routed wiring is spliced into the placed DEF, which a fresh session reads for
extraction. The router then saw the held wires, but the tie nets could not
reach pins under released Metal2: 745, 573, 539 and 475 violations, then 441
after nine iterations, nearly all shorts of tie nets with held Metal2 at their
pins.

Placement for reachable pins
----------------------------

The detailed placer knows nothing of wires, so the stage places the spares
itself. Each row keeps its free gaps and the spans of released Metal2 and Via1
shapes across it, widened by 0.36 um. A cell goes to the nearest free place
within the cluster radius where every connected pin is clear of those spans.
With one clear point on each pin, 22 violations stayed after 9 iterations, all
shorts at pins where the router had chosen another access point. With the
whole pin clear, a flop at 50 um found no place, and at 75 um every spare was
placed and the route converged (191, 35, 12, 0).

One tie net, ``spare_19_tie_lo``, then came out open at 8 of its 31 pins
without a router violation: the extraction split it in two. Routing it again
alone gave the same wire. The route stage now extracts the routed nets after
each pass and routes any open one again, in at most three passes, and fails
if one stays open. With the tie cells placed first, nearest their points, no
net was open after the first pass.

Result
------

Figures from the flow's extraction (``build/nsg_spare/logs``), with the
slack of the functional mode and the scan enable free:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - with spares
   * - clusters, spare cells, flops
     - 
     - 43, 726, 38
   * - clusters without a flop
     - 
     - 06, 20, 37, 40, 41 (no qualifying leaf)
   * - farthest logic cell from a cluster point
     - 
     - 176.3 um
   * - worst setup slack
     - +0.014 ns
     - +0.028 ns
   * - worst hold slack
     - +0.019 ns
     - +0.019 ns
   * - nets routed, nets held
     - 
     - 81, 38,590 (``compare_nets``: every held net's wires unchanged)

Sign-off's own extraction gives the base's worst paths before (release 1.3
run, runs/25) and after (the trial below):

.. list-table::
   :header-rows: 1

   * - path (mode, corner)
     - before
     - after
   * - setup: ``u_envelope.phase_q[1]`` to ``u_envelope.u_table.addr_q[9]``
       (``func``, slow)
     - +0.0145 ns
     - +0.0279 ns
   * - hold: ``u_shaper.g_section[0].u_coef.wdata_q[36]`` to the
       coefficient macro (``func``, fast)
     - +0.0192 ns
     - +0.0192 ns
   * - hold: ``u_classa.u_table.rdata[9]`` to
       ``g_lane[3].u_lane.base_q[11]`` (``shift``, fast)
     - +0.0320 ns
     - +0.0352 ns

Neither register of the worst setup path sits on a chosen leaf, and we did
not trace where its 13 ps came from. Each chosen leaf's figures are in ``build/nsg_spare/leaves.tsv``. Over the
38 leaves of the final layout the clock pin slew moved by -1 to +15 ps, the
insertion delay by -1 to +11 ps and the hold slack at the sinks by +2 to
-8 ps, and no sink kept less than 46 ps of hold slack.

Trial sign-off
--------------

Sign-off ran group by group on the final database, each with its own
``--out``. ``structure`` and ``equiv`` passed without any new entry: the
spares' constant and open outputs are not among the tool's findings, and
the spare flops, whose outputs drive nothing, are not compared. ``frozen``
listed each spare flop as a clock-tree change::

    fail clock_tree: 37 changes: spare_00_sdfrbpq_1_0 (added), spare_01_sdfrbpq_1_0 (added), ...

and passes with ``except = ["spare_*_sdfrbpq_1_0"]`` and its reason. On the
layout of commit ``05647b5``, before the fix below::

    PASS  structure    7 of 7 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 12 s
    PASS  frozen       7 of 7 items passed, 32 s
            note: clock_tree: frozen.except allows 38 changes
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  electrical   19 of 19 items passed, 79 s
    PASS  slack        36 of 36 items passed, 79 s
    PASS  antenna      1 of 1 items passed, 19 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  placement    3 of 3 items passed, 86 s

The whole sign-off of that layout then failed ``routing`` on eight Metal2
spacings, each between a rerouted leaf and a held net::

    FAIL  routing      5 of 6 items passed, 445 s
            fail rules/Metal_Spacing/Metal2: 8 in .../routing/violations.txt: _00404_ and clknet_5_0_0_u_mixer.mixer_clk at 1034.880 716.705 um, ...

At the first of them the leaf's new Metal2 runs 0.17 um below a rectangle
patch of ``_00404_`` (``RECT ( -100 -570 100 0 )`` on its Via2 landing). The
wire iterator that copied the held nets' shapes returns segments and vias but
no patches, so the router never saw them, and neither did the placement's
blocked spans. The stages now read every net's patches from the DEF (63,110
at the base) and add them to both. The whole sign-off with this fix is
recorded with the release.
