Derivative: first synthesis and outline
=======================================

The derivative ``nsg_s2`` is the released RTL at two sections, with a feed
stage in front of each section. We synthesized it with the base's ORFS
configuration and ``VERILOG_DEFINES = -DNSG_SECTIONS=2`` (``make
s2-synth``), and counted logic cells with the ABC buffers, ties and macros
aside. The trial of the two-section RTL in the base's first synthesis
predates the feed stage.

.. list-table::
   :header-rows: 1

   * - build
     - cells in the report
     - buffers
     - macros and ties
     - logic cells
     - flops
     - clock gates
   * - trial, two sections, no feed stage
     - 74,086
     - 37,593
     - 7
     - 36,484
     - 3,183
     - 70
   * - ``nsg_s2``, feed stage in each section
     - 76,235
     - 38,694
     - 7 and 2
     - 37,532
     - 3,399
     - 72
   * - ``nsg`` at release 1.0, for comparison
     - 38,415
     - 7,147
     - 6 and 2
     - 31,260
     - 2,982
     - 67

From ``synth_stat.txt``::

    76235  1.6E+06 cells
     3399 1.67E+05   sg13g2_dfrbpq_1
       72 2.22E+03   sg13g2_slgcp_1

The second feed stage adds 216 flops (the registered input pair and the
feed-forward pair of section 1) and two clock gates (its own root gate and
the section's). The logic grew by 1,048 cells over the trial, well inside
the ceiling of 74,000.

Outline
-------

The floorplan stage removes the ABC buffers and applies the base's rule,
(standard-cell area + macro area) / 0.54 at 1.5:1, to the first floorplan of
this netlist::

    netlist: 3399 flops, 72 clock gates
    core: 1813.92 x 1209.60 um (2.1941 mm2) for 0.5179 mm2 of cells and 0.6667 mm2 of macros, utilization 53.99%, aspect 1.500

The plan's estimate was about 2.18 mm2 of core, near 1,808 x 1,205 um. The
die adds the base's margins of 10.08 and 11.34 um, so it is 1834.08 x
1232.28 um, or 2,260,100 um2. The core is fixed in the derivative's settings
(``core_size``), and the die stands as a goal of at most 2,260,200 um2 on
``die_area_um2`` in the derivative's sign-off configuration.

The north row holds both coefficient macros, 784 um wide each, 40.16 um
apart (40 um rounded up to the site grid) and centred, which leaves 112 um
at each end of the core. The south row, ``markov``, the burst channel and
the pin rows are the base's and come from the same queries.
