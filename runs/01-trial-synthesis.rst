Trial synthesis and the section count
=====================================

We synthesized the full RTL twice with the project's ORFS configuration
(Yosys with ``read_slang``, ABC area script, slow-corner Liberty, 10 ns),
once with one section and once with two, and counted logic cells with
buffers, ties and macros aside. Both runs used the same RTL snapshot, before
the shaper's input register for one section was added.

.. list-table::
   :header-rows: 1

   * - ``SECTIONS``
     - cells in the report
     - buffers
     - macros
     - logic cells
     - flops
     - clock gates
   * - 1
     - 38,458
     - 7,307
     - 6
     - 31,143
     - 2,982
     - 67
   * - 2
     - 74,086
     - 37,593
     - 7
     - 36,484
     - 3,183
     - 70

From the report lines (``synth_stat.txt``)::

    SECTIONS=1:   38458 1.07E+06 cells    2982 sg13g2_dfrbpq_1    67 sg13g2_slgcp_1
    SECTIONS=2:   74086 1.58E+06 cells    3183 sg13g2_dfrbpq_1    70 sg13g2_slgcp_1

A section costs about 5,300 logic cells in the full design, so three sections
would be about 41,800. The rule of the plan takes the count nearest 30,000
that keeps every strobe latency within 12 clocks and the ECO within 300
cells, which is one section. The buffer count differs between the two runs
by a factor of five, because ABC's buffering follows the fanout of the wider
netlist. They are removed at the floorplan (``REMOVE_ABC_BUFFERS``), so they
do not count.

The section alone, synthesized and timed in OpenSTA at the slow corner with
scan flops, 5% derate and 0.25 ns uncertainty and no wires:

.. list-table::
   :header-rows: 1

   * - section build
     - cells
     - loop slack (ns)
   * - ABC area script
     - 6,378 (433 buffers)
     - 2.355
   * - ABC speed script
     - 7,772
     - 0.760
   * - plain ``abc -D 7000``
     - 5,126
     - 0.818

The loop meets 7.0 ns of logic (slack of 1.575 ns or more) only with the area
script, which the flow uses. A rough timing-driven placement of the section
alone left 0.77 ns of slack after repair, about 7.9 ns of logic, so the
budget is not yet shown after placement.

ECO cone
--------

The write-back of one state was synthesized alone in two forms:

.. list-table::
   :header-rows: 1

   * - form
     - added cells per state
     - loop slack with it (ns)
   * - incrementer after the adder
     - 70 to 94
     - 1.361
   * - half-LSB bias in the constant rows, low bit cleared on an in-range tie
     - 48 to 72
     - 2.248

With one section the two states take 96 to 188 cells before resizes and
moves. These are figures of the write-back alone, not of a patch on the mapped
base netlist. That trial is still to be run before RTL freeze, and it must
count added, resized and moved cells.

What was not run: the section count was not varied beyond one and two, and
three sections were estimated from the difference.
