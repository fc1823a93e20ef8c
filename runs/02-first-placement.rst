First placement of the one-section design
=========================================

The whole flow ran from a clean build on the one-section RTL: ORFS
synthesis, then the floorplan, scan replacement, power grid, global
placement, chain stitching and detailed placement stages, with 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - synth
     - floorplan
     - scan
     - pdn
     - place
     - stitch
     - dplace
   * - seconds
     - 230
     - 2.8
     - 1.5
     - 2.3
     - 92
     - 3.1
     - 26

From the floorplan log::

    netlist: 2982 flops, 67 clock gates
    core: 1671.36 x 1111.32 um ... utilization 53.99%, aspect 1.504

Placed utilization is 59%. The six chains on ``clk_smp`` hold 398 to 399 flops
and the two on ``clk_fab`` 294 to 295. A trial global route of the placed
block reported no overflow, with Metal2 at 48% and Metal3 at 47% of their
capacity.

The burst channel, 416.6 x 130.0 um between the 10 um halos of the two
burst macros, holds 1,011 cells of which 186 are flops, 18,358 um2 of its
54,163 um2, a placed density of 33.9% (counted on ``7_dplace.odb`` by cell
centres).

Timing at the slow corner with ideal clocks, scan flops, clock gates and 5%
derate, before any timing repair:

.. list-table::
   :header-rows: 1

   * - group
     - setup WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - ``clk_smp``
     - -3.377
     - -62.2
     - 60
   * - ``clk_fab``
     - +4.924
     - 0
     - 0
   * - recovery and removal
     - +1.119
     - 0
     - 0
   * - crossings (10 ns bound)
     - +3.247
     - 0
     - 0

The worst hold slack was -0.658 ns, mostly the 0.90 ns ``A_DIN`` hold of the
SRAMs at the slow corner, which the hold repair after the clock tree covers.

Cause of the setup misses
-------------------------

Every failing endpoint is in the second inverse-CDF stage of a lane
(``g_lane[3].u_lane.gauss[15]`` worst, 12.77 ns against 9.39 ns). The path
runs from ``frac_q`` through the 10 by 10 multiply, the subtraction from the
segment base and the sign, on minimum-size cells with fanouts of 8, because
synthesis buffers were removed at the floorplan and nothing had been resized
yet::

    g_lane[3].u_lane.frac_q[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.868
    _59727_/Y (sg13g2_xnor2_1)    fanout 2, 0.100 pF, slew 1.296    4.175
    _59881_/Y (sg13g2_o21ai_1)    fanout 2, 0.106 pF, slew 1.589    8.105
    g_lane[3].u_lane.gauss[15]$_DFF_PN0_/D                          12.767

A trial ``repair_timing`` on the placed database, outside the flow, reached a
WNS of +0.001 ns with 34 buffers and 51 resized cells, so the stage is
closed by sizing and the RTL was left as it is. The loop of the section did
not appear among the failing paths.

What was not run: no IR-drop analysis of the grid (the Metal1 to Metal5 via
arrays are capped at four columns per strap to keep the lower layers free,
and their drop was only estimated), and no density map of the burst channel beyond the count above.
