Spare cells at the derivative, and both rounding revisions made again
======================================================================

The derivative ``nsg_s2`` takes its spares by the stages of runs/27, with an
8 by 8 grid (``flow/nsg_s2/spare_settings.tcl``). Its free sites are decap
sites, so the stage records the decaps, takes them out with the fill, places
the spares and puts back every decap whose sites no spare took. Both rounding
revisions are then made again on their base's spare database: ``nsg_eco`` by
``make eco``, ``nsg_s2_eco`` by ``make s2-rounding-views``.

Derivative spares
-----------------

The first placement at the derivative, by the detailed placer at a 50 um
radius, stopped::

    Error: spare_place.tcl, 299 spare: spare_12_nand2_1_0 lies 50.0 um from its cluster point

With the placement of runs/27 (every connected pin clear of released Metal2
and Via1, 75 um radius), the flop of cluster 25 found no place, since
no free site within the radius left its five connected pins clear. The stage
now leaves such a cluster without a flop and says so, as it does for a
cluster without a qualifying leaf.

The first routed layout lost 10 ps on the derivative's worst path, the
sample reset's recovery at ``u_cdc.config_phase_inc[15]``, whose last buffer
(``place13042``, ``sg13g2_buf_1``) drives 0.94 ns of its delay: 0.404 ns
against 0.414 ns before. Its registers sit on no chosen leaf, and the loss
came with the new tie wires beside its net. The specification bounds the
derivative's loss at 15 ps; with the tie cells placed first the final
layout lost 1 ps (0.413 ns).

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - release 1.2
     - with spares
   * - clusters, spare cells, flops
     - 
     - 47, 790, 38
   * - clusters without a flop
     - 
     - 06, 09, 18, 20, 34, 35, 45, 46 (no qualifying leaf), 25 (no place for
       the flop)
   * - farthest logic cell from a cluster point
     - 
     - 186.8 um
   * - decaps
     - 46,283
     - 45,309 (974 displaced, named in ``displaced_decaps.txt``)
   * - worst setup slack
     - +0.414 ns
     - +0.413 ns
   * - worst hold slack
     - +0.023 ns
     - +0.022 ns
   * - nets routed, nets held
     - 
     - 85, 46,078 (``compare_nets``: every held net's wires unchanged)

Over the 38 chosen leaves the clock pin slew moved by -6 to +9 ps, the
insertion delay by -1 to +15 ps and the hold slack at the sinks by +1 to
-6 ps, and no sink kept less than 41 ps.

Patches in the route
--------------------

With the held nets' patches added as special shapes (runs/27), sign-off's
``routing`` check still found Metal2 spacings between a rerouted leaf and a
patch of a held net, 0.17 um apart where the rules ask for 0.21 um, though
the router counted no violation::

    FAIL  routing      5 of 6 items passed, 908 s
            fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: clknet_2_2__leaf_u_ahb.band_clk and reg_gain_shaped[12] at 346.560 712.085 um
    FAIL  routing      5 of 6 items passed, 143 s
            fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: clknet_3_5_0_u_cdc.request_clk and config_seed[30] at 443.040 678.905 um, ...

Four trials followed, none of which cleared them:

.. list-table::
   :header-rows: 1

   * - held patches
     - ``nsg`` (sign-off ``routing``)
     - ``nsg_s2``
   * - as special shapes
     - 2 (``config_seed[30]``, ``g_lane[3].u_lane.base_q[10]``)
     - 1 (``reg_gain_shaped[12]``)
   * - 0.06 um wider
     - 3 (``table_rdata[26]`` as well)
     - not run
   * - keyed by the net name without the DEF's escapes, a wrong guess that
       left every bus bit's patches out
     - 2
     - not run
   * - 0.21 um wider
     - 2 (``table_rdata[26]``, ``config_seed[30]``)
     - the router stopped at 4 violations that it counted and could not
       clear
   * - as block obstructions (separate checkout)
     - 2 (``config_seed[30]``, ``g_lane[3].u_lane.base_q[10]``)
     - not run

Each remaining one sits under a Via2 landing whose patch (``RECT ( -100 -570
100 0 )``) reaches down on Metal2 toward the leaf's new wire. The stages keep
the patches as special shapes at their drawn size, and these spacings stay
open (README, Open).
