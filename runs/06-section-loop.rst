Section loop: feed stage, carry-select write-back and the ECO reserve
=====================================================================

The routed database of the first pass met setup only through repair and the
routed timing ECO, and the section recursion took about 9.5 ns of logic after
placement against the 7.0 ns that the plan holds for it (pending
``loop_budget``). We read the loop path on the placed database of that RTL
(global placement, ideal clocks, slow corner)::

    u_section.y0[6]/Q (sg13g2_sdfrbpq_1)                       0.806
    place12008, place12006, place12005 (buf_2, buf_1, buf_1)   2.252   fanout of the state bit
    a22oi, xnor2 ... (Booth rows and four levels of 4:2)       7.069
    nand2/nand3 chain (carry of the 32-bit add)               10.105
    u_section.y0[8]/D                                         10.119   slack -0.793

Three causes were found: the first-pair mask on every Booth digit (runs 05),
the input shift and feed-forward product in the same cycle as the recursion,
which made sum 1 four compressor levels deep, and a carry chain of about 22
gate levels that ABC's area script makes from the Kogge-Stone adder. Setting
ABC's delay target to 7 ns changed nothing (identical netlist), because the
area script has no delay target in it.

Changes
-------

- Feed stage. A single section spends the shaper's input register on a feed
  stage that registers ``p0`` and the carry-save feed-forward terms of sum 1,
  read with the coefficient word that is active in the section's cycle. Both
  sums become sixteen rows in three levels of 4:2 compressors. The states are
  cleared in the cycle before the first pair, so no mask sits in the loop.
  The change was reviewed (design review, rows F1 to F4).
- Carry-select write-back. The upper twenty bits of each sum are added for
  both carries into bit 12 and bit 22, and saturated for both carries into bit
  22, so that three selections follow the low twelve bits' carry.
- ECO reserve in the flow. Repair after the clock tree and at global route
  times the section registers against a max delay of 8.25 ns (the period less
  the 0.25 ns uncertainty and the 1.5 ns reserve). Sign-off times them
  against the period. The 0.15 ns clock delay on the section registers, which
  served the mask path, was removed.

Each step was judged at global placement (5_gplace, ideal clocks, slow
corner, 8 threads for the base and 4 for the trials):

.. list-table::
   :header-rows: 1

   * - RTL
     - loop slack (ns)
     - design WNS (ns)
     - TNS (ns)
     - synthesized area (um2)
   * - first pass (commit d622787)
     - -0.793
     - -3.228
     - -44.5
     - 1,067,428
   * - same, ABC delay target 7 ns
     - -0.793
     - -3.228
     - -44.5
     - 1,067,428
   * - feed stage (commit 5b87670)
     - +0.478
     - +0.415
     - 0
     - 1,064,084
   * - feed stage and carry-select (commit ec9eaeb)
     - +0.841
     - -1.805
     - -13.8
     - 1,062,999

The design's worst path of the last row is a lane's inverse-CDF output
(``g_lane[3].u_lane.gauss[14]``), which placement put differently; repair
after the tree removes it (see below).

After the clock tree, the feed-stage RTL without the reserve repaired the
design to +0.036 ns and left the loop at +0.335 ns, because repair stops at
its 0.3 ns margin. With the reserve, the loop was at +1.478 ns against the
period after the tree (7.41 ns of logic from the launching register's output),
and global route read it 1.07 ns worse before extraction.

Routed result
-------------

The whole flow on the carry-select RTL (commit bbd5e3b, 8 threads) gave, for
the section loop (logic with the 5% derate, from the launching register's
output to the capturing register's input; slack against the reserve's bound
where it is set, else against the period):

.. list-table::
   :header-rows: 1

   * - stage
     - loop logic (ns)
     - loop slack (ns)
     - design setup WNS (ns)
     - hold (ns)
   * - after the tree, before repair
     - 8.163
     - -1.273 (bound)
     - -2.371
     - -3.273
   * - after the tree
     - 6.984
     - +0.289 (bound)
     - +0.089
     - +0.075
   * - global route
     - 8.056
     - -0.900 (bound)
     - -0.900
     - -0.105
   * - detailed route, extracted
     - 7.984
     - +0.932 (period)
     - -0.458
     - -0.097
   * - routed timing ECO
     - 7.984
     - +0.932 (period)
     - +0.016
     - +0.030

Global route read the loop 0.65 ns worse than the tree, and its repair left it
worse still. The routed path showed why::

    u_section.y0[13]/Q (sg13g2_sdfrbpq_2)     0.486    3.689
    place10342/X (sg13g2_buf_8)               0.259    3.948
    fanout13056/X (sg13g2_buf_1)  8 loads     1.002    4.950   slew 1.224 ns
    place10339/X (sg13g2_buf_4)               0.647    5.597

The slew and fanout repair after global route puts a ``sg13g2_buf_1`` on a
state bit, and nothing repairs it, because the path meets the period. With
the reserve also in the routed timing ECO (commit c48b564), sizing alone (14
cells) took the routed loop to 7.156 ns of logic with the derate (6.815 ns
without it, against the plan's 7.0 ns) and +1.760 ns of slack against the
period; the design kept +0.010 ns of setup and +0.019 ns of hold. Note that
STA applies the 0.25 ns clock uncertainty to the max delay as well, so the
bound of 8.25 ns keeps 1.75 ns, not 1.5 ns.
