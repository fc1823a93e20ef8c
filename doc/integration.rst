Integration notes
=================

``nsg`` is delivered as a flat hard block with one supply pair, in two
revisions with the same ports, outline and clocks. These notes give what the
chip must provide and what it can rely on. The ports, registers and tables
are given in the Noise synthesizer interface, section Ports and after. The
two-section derivative ``nsg_s2`` has the same ports and clocks in a larger
outline (section Derivative nsg_s2).

Unless a figure names another run, it comes from the signed-off base layout
of commit ``c48b564`` (release 1.0) and the views written from it. Release 1.2
changes one gate of that layout and nothing that these figures describe,
except where section Release 1.2 says so. Release 1.3 adds the derivative's
rounding revision ``nsg_s2_eco`` and changes nothing at the other three
levels (section Release 1.3). The layouts from ``rtl/`` after release 1.4 are
new at every level (section Layouts from rtl/).

Revisions and views
-------------------

The base revision truncates each shaper section's state write-back. The ECO
revision rounds it half to even at 16 bits, with the saturation unchanged
(Noise synthesizer specification, sections Recursion and ECO). The rounding
changes the shaper's noise floor, and the revised figure awaits the customer's
approval, so both revisions are delivered and the chip takes one of them.

The ECO revision is a patch on the routed base database. Its clock tree,
macros, pins, outline and every flop are those of the base, and at most 300
cells are added, resized or moved. Its ports, clocks, budgets and constraints
are the same, so one set of integration rules serves both. Every view is
written per revision, because the netlist, the parasitics and the timing
differ.

.. list-table:: Views, in ``build/nsg_spare/views`` (base) and ``build/nsg_eco/views`` (ECO)
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``nsg.gds``
     - the layout, standard cells and SRAMs merged
     - ``make spare-views``, ``make eco-views``
   * - ``nsg.lef``
     - abstract: outline, pins, and every layer from Metal1 to TopMetal1
       blocked over the whole block
     - same
   * - ``nsg.v``
     - flat netlist, without the filler cells
     - same
   * - ``nsg_slow.spef``, ``nsg_typ.spef``, ``nsg_fast.spef``
     - extracted parasitics, the slow and fast files with every capacitance
       scaled by 1.12 and 0.88
     - same
   * - ``nsg_slow.lib``, ``nsg_typ.lib``, ``nsg_fast.lib``
     - timing models of the functional mode, each measured on the routed
       block at its own corner (section Timing model)
     - same
   * - ``nsg_MODE_CORNER.sdc`` (``func`` and ``shift`` at ``slow``,
       ``typ`` and ``fast``)
     - hand-off constraints with every budget as a plain number (section
       Port timing)
     - ``make handoff-sdc BUILD=build/nsg_spare``, with ``BUILD=build/nsg_eco`` for the ECO
   * - ``nsg_func.sdc``, ``nsg_shift.sdc``
     - the repository's constraints as signed off. They source a file of the
       sign-off installation and can't be read without it
     - ``make spare-views``, ``make eco-views``
   * - ``nsg_spares.csv``
     - the spare cells: instance, cell, cluster, lower-left corner in um,
       tie net and the flop's clock net (section Release 1.4)
     - same

The netlist view leaves out the filler cells (``sg13g2_fill_1``, ``_2``,
``_4`` and ``_8``), which hold no logic: 55,260 of the 94,611 instances of the
base layout in release 1.4, leaving 39,351. The antenna cells (141
``sg13g2_antennanp``, 43 of them spares) and the tie cells (812
``sg13g2_tiehi``, 575 ``sg13g2_tielo``, 43 of each spares) stay. The base
layout has no tap or decap cells. The derivative's decap cells are not
among the removed fillers, so its netlist view holds them.

Release 1.2
-----------

Release 1.2 makes the band-step window change of the Noise synthesizer
specification (section Band step) at every level. The chip sees
it only in two registers: ``STATUS.BAND`` and ``EVENTS.OVERRUN`` (and ``irq``
through it, where enabled) no longer follow a band step in cycle
``c0 + 2 + D + N`` of a run, one cycle after the specified window. Every output
sample and every other register behaves as in release 1.1.

- Ports, pins, pin order, outline, clock tree, scan chains, constraints and
  port budgets are those of release 1.1, and every cell of the released
  layouts keeps its place. The change adds one gate at ``nsg`` and two at
  ``nsg_s2``, and removes one at each.
- ``nsg_eco`` is the rounding ECO made again on the changed base. Its final
  DEF is not that of release 1.0 or 1.1.
- Every view was written again in the release's build, since the netlist,
  parasitics and GDS change: ``build/nsg_window/views``,
  ``build/nsg_eco/views`` and ``build/nsg_s2_window/views``, under the file
  names of section Revisions and views. Those folders and their make targets
  belong to the releases up to 1.4 (commit ``8b9af47``).

.. list-table:: Release 1.2 figures that moved (release run of commit ``d8350c3``, runs/23)
   :header-rows: 1

   * - figure
     - ``nsg``
     - ``nsg_eco``
     - ``nsg_s2``
   * - cells of the change
     - ``window_cell_1`` (``sg13g2_nand4_1``)
     - the base's, and 126 rounding cells
     - ``window_cell_1`` (``sg13g2_inv_1``), ``window_cell_2``
       (``sg13g2_nand4_1``)
   * - setup slack, slow corner
     - +0.014 ns (release 1.1: +0.015)
     - +0.014 ns (+0.015)
     - +0.463 ns (+0.464)
   * - hold slack, slow and fast
     - +0.019 ns (+0.019)
     - +0.020 ns (+0.020)
     - +0.022 ns (+0.023)
   * - power on the workload
     - 37.0 mW
     - 37.1 mW
     - 42.5 mW
   * - decap cells
     - none
     - none
     - 46,283, 539,403 um2 (one displaced by the change)

Release 1.3
-----------

Release 1.3 adds ``nsg_s2_eco``, the derivative's rounding revision, beside
``nsg_s2`` as ``nsg_eco`` stands beside ``nsg`` (Noise synthesizer
specification, section Derivative rounding revision nsg_s2_eco). The chip sees
no new port, register or timing rule. Only the samples change: each section's
states round half to even where ``nsg_s2`` truncates, so the output stream
differs from ``nsg_s2``'s from the first sum that is not a whole LSB, and the
reference model with rounding gives it bit for bit.

- Ports, pins, pin order, outline, clock tree, scan chains, constraints, port
  budgets and the place of every released cell are those of ``nsg_s2`` in
  release 1.2. The patch adds 243 logic cells and 2 antenna diodes and removes
  20, in the shaper's two sections.
- ``nsg``, ``nsg_eco`` and ``nsg_s2`` are unchanged: their final DEFs equal
  those of release 1.2, whose digests the repository keeps.
- The views of ``nsg_s2_eco`` are written to ``build/nsg_s2_eco/views`` by
  ``make s2-rounding-views``, under the file names of section Revisions and
  views.

.. list-table:: ``nsg_s2_eco`` against ``nsg_s2`` (release 1.3 run of commit ``73eff42``, runs/25)
   :header-rows: 1

   * - figure
     - ``nsg_s2``
     - ``nsg_s2_eco``
   * - setup slack, slow corner
     - +0.463 ns
     - +0.463 ns
   * - hold slack, slow and fast
     - +0.022 ns
     - +0.023 ns
   * - power on the workload
     - 42.5 mW
     - 42.6 mW
   * - static IR drop, worse rail
     - 0.20%
     - 0.20%
   * - decap cells
     - 46,283, 539,403 um2
     - 45,964, 535,722 um2 (319 displaced by the patch and its diodes)

Release 1.4
-----------

Release 1.4 puts spare cells into the base layers of all four levels, so
that a later change to the block can be made in the metal layers alone
(Noise synthesizer specification, section Spare cells). The chip sees no new
port, register or timing rule, and no output sample changes.

- Ports, pins, pin order, outline, clock tree, scan chains, constraints and
  port budgets are those of release 1.3, and every released cell keeps its
  master and its place. Each level gains clusters of 16 or 17 spare cells: 43
  clusters at ``nsg`` and ``nsg_eco``, 47 at ``nsg_s2`` and ``nsg_s2_eco``.
  At the derivative the spares take the sites of decaps, which are put back
  wherever no spare took their sites.
- Every spare input is tied low, every spare output is open, and each spare
  flop is held in reset with its clock pin on a leaf of a gated clock tree.
  The spare flops count among the flops behind clock gates and stand outside
  the scan chains.
- The rounding revisions are made again on the spare-equipped bases, so the
  final DEFs of all four levels are new: none is that of release 1.3.
- Only the tie nets and the leaves that took a spare flop were routed. Every
  other wire of the release 1.2 layouts is unchanged.
- Each level's views hold ``nsg_spares.csv``, the list of its spares: the
  instance, the cell, its cluster, its place, the tie net on its inputs and,
  for a flop, its clock net.

A metal change uses a spare by cutting its inputs from the cluster's tie net
and wiring it in Metal1 to Metal5. A spare flop needs its ``RESET_B`` on its
domain's reset and a place in a scan chain of its clock domain.

.. list-table:: Release 1.4 figures that moved (recording run of commit ``c925ce6``, runs/30; the release run of commit ``8b9af47``, runs/31, built the same DEFs and gave the same figures)
   :header-rows: 1

   * - figure
     - ``nsg``
     - ``nsg_eco``
     - ``nsg_s2``
     - ``nsg_s2_eco``
   * - spare clusters, cells, flops
     - 43, 726, 38
     - the base's
     - 47, 790, 38
     - the derivative's
   * - rounding cells added (sign-off's count, with diodes)
     - 
     - 126
     - 
     - 244, 247
   * - setup slack, slow corner
     - +0.028 ns (release 1.3: +0.014)
     - +0.028 ns (+0.014)
     - +0.463 ns (+0.463)
     - +0.464 ns (+0.464)
   * - hold slack, slow and fast
     - +0.019 ns (+0.019)
     - +0.020 ns (+0.020)
     - +0.022 ns (+0.022)
     - +0.023 ns (+0.023)
   * - power on the workload
     - 37.1 mW (37.0)
     - 37.2 mW (37.1)
     - 42.6 mW (42.5)
     - 42.7 mW (42.6)
   * - static IR drop, worse rail
     - 2.60% (2.60%)
     - 2.60% (2.60%)
     - 0.20% (0.20%)
     - 0.20% (0.20%)
   * - decap cells
     - none
     - none
     - 45,309, 527,816 um2 (974 displaced by spares)
     - 44,989, 524,122 um2 (320 more displaced by the patch and its diodes)


Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - uncertainty, setup / hold
     - mean arrival at the registers, slow / typ / fast
   * - ``clk_smp``
     - 10 ns
     - 40 ns
     - 250 / 50 ps
     - 2.884 / 1.820 / 1.225 ns
   * - ``clk_fab``
     - 20 ns
     - 40 ns
     - 600 / 50 ps
     - 1.189 / 0.758 / 0.507 ns

- ``clk_smp`` must be in phase with the DAC interface block's sample clock.
  The two clocks are asynchronous in both modes, and every path between them
  is bounded to 10 ns with hold released.
- The mean arrival is taken over every register's clock pin, midway between
  its early and late arrival. It counts from the clock port, driven by
  ``sg13g2_buf_2`` as the constraints assume (about 0.4 ns of the ``clk_smp``
  figure at the slow corner). The port budgets assume that the block's
  registers and the neighbours' registers are clocked together, so the chip's
  tree must reach the block's clock pin earlier than the neighbours' registers
  by the block's own insertion delay, which is the mean arrival less the
  driver's share.
- Both clocks must run while either reset is asserted, because the sample
  domain asserts its reset through a shift register on ``clk_smp`` and each
  domain sees the other's reset through a synchronizer.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum assertion
     - release
   * - ``rst_smp_n``
     - ``clk_smp``
     - 160 ns (16 cycles)
     - in step with ``clk_smp``, timed by recovery and removal
   * - ``rst_fab_n``
     - ``clk_fab``
     - 160 ns (8 cycles)
     - in step with ``clk_fab``, as HRESETn

Both resets are active low and may be asserted asynchronously. That length
covers the other domain's two-stage synchronizer, the cancellation of a
transfer between the clocks and the end of a table access in flight. The
first AHB transfer may start in the first ``clk_fab`` cycle after
``rst_fab_n`` rises. What a reset of one domain alone does is given in the
Noise synthesizer specification, section Resets.

Sequencer strobes
-----------------

- ``seq_start``, ``seq_band_step`` and ``seq_mains_zc`` are one-cycle pulses on
  ``clk_smp``.
- ``seq_mains_zc`` must be pulsed once per mains cycle, at the rising zero
  crossing. A pulse at both crossings would restart the envelope at its middle
  entry and never play its second half.
- The latencies from strobe to first affected output are fixed: 10 clocks for
  ``seq_start``, 6 for ``seq_band_step`` and 8 for ``seq_mains_zc``. They are
  the same in both revisions.
- A band step is taken only inside the window of the Noise synthesizer
  specification, section Band step. Release 1.1 also took one in cycle
  ``c0 + 2 + D + N`` of a run of ``N`` pairs, one cycle after the window. From
  release 1.2 every level ignores it, so the sequencer need not keep its steps
  away from that cycle (section Release 1.2).

Software sequence
-----------------

1. Load the tables while the generator is disarmed (``CTRL.ARM = 0``).
2. Write the configuration registers, then ``CTRL.ARM = 1``, then ``COMMIT``.
3. Poll ``STATUS.READY``, then let the sequencer pulse ``seq_start``.
4. To stop an unlimited run, write ``CTRL.ARM = 0`` and ``COMMIT``.

A table access while the generator needs the tables ends with ERROR and sets
``EVENTS.REFUSED``. It never disturbs the stream.

Scan
----

Eight chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 5 are clocked by
``clk_smp`` and chains 6 and 7 by ``clk_fab``. ``scan_en`` and ``scan_mode`` must
be 0 in functional mode. In shift both are 1, both resets must be held
inactive, and the SRAMs are disabled.

Port timing
-----------

The budgets of the Noise synthesizer interface (section Ports) count from the
mean arrival of the port's clock at the block's registers, not from the clock
port. The repository's constraints express this with a reference pin: each
port delay names the clock pin of the register nearest the mean arrival, so
the timer adds that register's clock arrival at the corner being timed. The
late arrival serves the max delays and the early one the min delays.

The hand-off SDC files give the same constraints with plain numbers, one file
for each mode and corner because the arrival differs between corners. An input
delay is its budget plus the reference register's arrival, and an output
delay its budget less that arrival. For example, at the slow corner the
``seq_*`` inputs get 4.2 + 3.028 = 7.228 ns max and 2.740 ns min, and the
``dac_*`` outputs 4.0 - 3.028 = 0.972 ns max and -2.740 ns min. Each file
names the reference register and its arrivals in a comment above its port
delays. The files also hold the clocks, uncertainties, case analysis, input
drivers, output loads, the 5% derates and the crossing bounds, and source
nothing.

We checked them with ``make check-handoff-sdc``. A fresh OpenSTA session reads
the netlist and SPEF views, the kit's and the SRAMs' Liberty and each hand-off
SDC, with no warning allowed. The block's own timing is the same analysis on
the routed database (``final.odb``) with the repository's constraints and the
same SPEF, one mode and corner a session as sign-off runs them. The worst
setup and hold slack of every port (``dac_*``, ``seq_*``, ``ahb_*``, ``irq``,
the resets and the scan ports) must agree within 10 ps.

.. list-table:: Hand-off SDC read back, base layout
   :header-rows: 1

   * - mode and corner
     - port slacks compared
     - largest difference
   * - func, slow
     - 288
     - 0.04 ps
   * - func, fast
     - 288
     - 0.05 ps
   * - shift, slow
     - 284
     - 0.04 ps
   * - shift, fast
     - 284
     - 0.05 ps

The check fails on a hand-off SDC with one input delay (``seq_start``) 50 ps
later, where it reports a 50.0 ps difference, and on missing hand-off SDC
files (``make check-views-cases``). On the ECO revision the same 1,144 port
slacks agree within 0.1 ps (whole run of both levels, runs 10).

Timing model
------------

Each Liberty view holds, for the functional mode at its corner, setup, hold,
recovery and removal tables at the inputs, clock-to-output delay and
transition tables at the outputs, and each clock's insertion delay range over
its registers. ``scan_en`` and ``scan_mode`` are held at 0 in this mode and
have no arcs.

The views are written by ``flow/scripts/timing_model.tcl`` from OpenSTA
measurements on the routed database with the SPEF of the corner, at the kit's
own table points (data transitions from 0.019 to 2.5 ns, loads from 1 to
300 fF). A clock pin is instead driven in turn by the kit's buffers
(``sg13g2_buf_1`` to ``sg13g2_buf_16``) through its extracted net, and its
tables hold the block's timing less that buffer's delay into the pin's lumped
capacitance, which the chip's STA adds back, indexed by the buffer's
transition at the pin. Setup, hold, recovery and removal values include the
block's 5% early and late derates, because derates do not scale timing
checks, while delays are nominal and take the chip's derates like any cell's.

``make check-timing-model`` instantiates each view alone, times it with the
functional hand-off SDC of its corner and compares the worst setup and hold
slack at every ``dac_*``, ``seq_*``, ``ahb_*``, ``irq``, reset and scan port
with the block's own timing. Setup fails above 20 ps, which is about the
smallest slack that sign-off left in the block (setup +15 ps, hold +19 ps), so
that a larger error could hide a failing port path at the chip. Hold
differences are printed, not bounded, because a Liberty arc has one delay
where the block has an early and a late one. A positive difference means that
the view gives more slack than the routed block.

.. list-table:: Liberty views against the routed block (144 ports)
   :header-rows: 1

   * - revision and corner
     - setup at inputs
     - setup at outputs
     - hold at inputs
     - hold at outputs
   * - base, slow
     - -1.9 to -0.2 ps
     - +0.1 to +1.8 ps
     - +0.1 to +1.6 ps
     - -1.4 to -0.1 ps
   * - base, typ
     - -1.2 to 0.0 ps
     - 0.0 to +0.9 ps
     - 0.0 to +1.1 ps
     - -0.7 to 0.0 ps
   * - base, fast
     - -0.7 to 0.0 ps
     - 0.0 to +0.4 ps
     - +0.1 to +0.9 ps
     - -0.3 to 0.0 ps
   * - ECO, slow
     - -1.9 to -0.1 ps
     - +0.1 to +1.8 ps
     - +0.1 to +1.6 ps
     - -1.3 to -0.1 ps
   * - ECO, typ
     - -1.2 to -0.1 ps
     - 0.0 to +0.9 ps
     - +0.1 to +1.1 ps
     - -0.7 to -0.1 ps
   * - ECO, fast
     - -0.8 to -0.1 ps
     - +0.1 to +0.4 ps
     - 0.0 to +0.9 ps
     - -0.3 to +0.1 ps

The largest input differences are at ``rst_smp_n``, whose net is the largest
of the data inputs, and the largest output difference is the interpolation
between the 1 and 23.4 fF columns at the 20 fF load of the hand-off SDC. The
check drives every input with ``sg13g2_buf_2``, which is one of the measured
clock drivers. With every input driven instead by ``sg13g2_buf_1``,
``sg13g2_buf_4``, ``sg13g2_buf_8`` or ``sg13g2_buf_16`` at input transitions
up to 0.8 ns, on both sides, twelve ports of the base view stayed within 6 ps
of the block at the slow corner. The check fails on a fast view that holds
the slow corner's values (``make check-views-cases``), with all 144 ports
missed and the largest difference at -2752.6 ps.

The views were written with ``write_timing_model`` before. They gave up to
106 ps more setup slack and 342 ps more hold slack at the inputs than the
block at the slow corner, for three reasons that no setting of its session
mends:

- It leaves out ``set_timing_derate``, and the view is the same with and
  without the derates. The chip's derates do not scale setup and hold values,
  so those lost the block's on-chip variation.
- Its tables have no clock transition axis. With the clock ports undriven the
  clock edge is ideal, about 0.1 ns early against the 0.55 ns transition that
  ``sg13g2_buf_2`` gives on ``clk_smp`` at the slow corner. With the driver
  set, every arc holds the driver's own delay, which the chip's STA adds again.
- The constraints' 20 fF output load stays in each output net's reduced
  parasitics, and the command adds its table load on top, so every point was
  timed 20 fF too heavy. ``dac_data0[3]`` gave 3.501 ns at 23.4 fF, where the
  block has 3.413 ns (slow, nominal). OpenSTA keeps a port load that is set
  before the first timing update inside that reduction, so a later
  ``set_load 0`` changes nothing.

An ideal ramp at the clock pin is no cure for the second fault. ``clk_smp``
runs about 1.1 mm from its pin to its first buffer, and OpenSTA degrades a
0.55 ns ramp along that line to 0.65 ns at the buffer, where ``sg13g2_buf_2``
with the same transition at the pin gives 0.57 ns. Views measured from an
ideal clock ramp put the ``clk_smp`` edge about 32 ps late at the slow corner,
which is why the clock tables are measured with real drivers.

Physical
--------

The die is 1688.64 x 1137.78 um (core 1668.48 x 1115.10 um), fixed at RTL
freeze. Signals are routed on Metal2 to Metal5, and Metal1 carries the cells'
pins and rails. The abstract blocks Metal1 to TopMetal1 over the whole block,
so the chip can route across it on TopMetal2 alone. Nothing is drawn on TopVia2 or
TopMetal2.

.. list-table:: Signal pins
   :header-rows: 1

   * - edge
     - layer
     - ports
   * - east
     - Metal3
     - ``dac_data0``, ``dac_data1``, ``dac_valid``
   * - west
     - Metal3
     - ``ahb_*``, ``irq``, ``clk_fab``, ``rst_fab_n``
   * - south
     - Metal2
     - ``clk_smp``, ``rst_smp_n``, ``seq_*``, ``scan_en``, ``scan_mode``,
       ``scan_in``, ``scan_out``

Every input port but the two clocks drives a single buffer, and every output
port is driven by one. The abstract carries no antenna values, so the chip's
router does not see the gate area behind an input pin. The chip should put an
``sg13g2_antennanp`` beside each input pin of the block or check antennas on
the merged GDS.

The supply pins are the block's TopMetal1 straps, 22 for ``VDD`` and 22 for
``VSS``. They run over the full die height, 2.2 um wide, in ``VSS``/``VDD``
pairs 2.0 um apart at a pitch of 75.6 um, the first ``VSS`` strap from
x = 22.58 um and the last ``VDD`` strap from x = 1614.38 um. Inside the block,
Metal5 straps 1.6 um wide at the same pitch run along the rows and join the
Metal1 rails, and Metal5 straps 2.0 um wide at 40 um cross the SRAMs' Metal4
supply pins. The chip joins the TopMetal1 straps from its TopMetal2 grid.

The static IR drop limit of 3% per rail is shared with the chip's grid. The
block's own drop, fed from its TopMetal1 pins at the sustained workload, is
2.60% (31.2 mV) on the worse rail in the sign-off run of commit ``c48b564``,
so the chip's drop to those pins must stay within 0.40%.

Derivative nsg_s2
-----------------

``nsg_s2`` is the base with two shaper sections, each with its own feed stage
and coefficient SRAM, so it holds seven SRAMs. Its ports, port order and
sides, clocks, modes, constraints, port budgets, resets, scan chains and
registers are the base's, and the rules of these notes apply to it as they
stand, with the differences below. Its views are written to
``build/nsg_s2_spare/views`` under the same file names by ``make
s2-spare-views``, and those of its rounding revision to
``build/nsg_s2_eco/views`` by ``make s2-rounding-views``. The figures of the
table and of the last item below describe the derivative's release 1.1 layout
of commit ``39fdf9e`` (runs/17); those that release 1.2 moved are given in
section Release 1.2, and those of the current layout in section Layouts from
rtl/.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ``nsg_s2``
   * - ``ID[7:0]``, coefficient tables
     - 1, ``coef[0]`` at 0x1000
     - 2, ``coef[0]`` at 0x1000 and ``coef[1]`` at 0x1800
   * - start / band-step / mains latency
     - 10 / 6 / 8 clocks
     - 12 / 6 / 8 clocks
   * - next start accepted after a run of ``N`` pairs
     - ``c0 + N + 8``
     - ``c0 + N + 10``
   * - die
     - 1688.64 x 1137.78 um
     - 1834.08 x 1232.28 um (core 1813.92 x 1209.60 um)
   * - mean ``clk_smp`` arrival at the registers, slow / typ / fast
     - 2.884 / 1.820 / 1.225 ns
     - 2.785 / 1.762 / 1.189 ns
   * - TopMetal1 supply straps
     - 22 ``VDD``, 22 ``VSS``
     - 24 ``VDD``, 24 ``VSS``, the first ``VSS`` strap from x = 22.58 um and the last ``VDD`` strap from x = 1765.58 um
   * - static IR drop of the block, worse rail
     - 2.60%
     - 0.20% (2.4 mV) on ``VDD``, 0.11% on ``VSS``
   * - decap cells
     - none
     - 46,283 (``sg13g2_decap_4`` and ``_8``), 539,403 um2

- The pins keep the base's order and sides, spread over the longer edges,
  so their coordinates differ from the base's. Take them from
  ``nsg.lef`` of the derivative's views.
- Every rail under a Metal5 strap is joined to its strap under each
  TopMetal1 strap of its net, where the base has one stack in the middle of
  the row. The chip's share of the 3% IR limit is what the block leaves:
  2.80% of the supply, against 0.40% beside the base.
- The decap cells (``sg13g2_decap_4`` and ``sg13g2_decap_8``) have supply
  pins only and stay in the netlist view, which leaves out the filler cells
  alone.
- The derivative's views passed the same read-back checks as the base's:
  1144 port slacks of the hand-off SDC within 0.1 ps, and port setup of the Liberty views within 2.3 ps at every corner.

Layouts from rtl/
-----------------

Every level is laid out again from ``rtl/``, which holds three mends of the
register behaviour (Noise synthesizer interface, section Outcome of colliding
requests):

- A fabric reset during a commit no longer hands the sample domain the
  reset words. The committed registers and the commit request take
  ``rst_fab_n`` from its third ``clk_fab`` edge, so a run cut by a fabric
  reset ends as on a disarm, with every pair in the pipeline output.
- A commit that moves ``BAND.FIRST`` while the generator is ready preloads
  the new band. ``STATUS.READY`` drops for 3 cycles after it, and a start
  strobe in those cycles is ignored with ``EVENTS.START_IGNORED``.
- A run keeps the ``LENGTH`` of its start.

Ports, pin order, pin sides, outline, clocks, modes, constraints and port
budgets are those of release 1.4. Everything inside the outline is new: the
placement, the clock tree, the scan chains, the spare clusters and both
rounding patches, so every view is written again and none of the release 1.4
digests applies.

.. list-table:: Figures of the new layouts (sign-off runs, own checks and view checks of runs/36, a build from an empty build folder)
   :header-rows: 1

   * - figure
     - ``nsg``
     - ``nsg_eco``
     - ``nsg_s2``
     - ``nsg_s2_eco``
   * - setup / hold slack, sign-off
     - +0.233 / +0.031 ns
     - +0.233 / +0.031 ns
     - +0.276 / +0.032 ns
     - +0.276 / +0.032 ns
   * - power on the workload, static IR drop
     - 37.1 mW, 2.72%
     - 37.2 mW, 2.74%
     - 42.6 mW, 0.21%
     - 42.7 mW, 0.21%
   * - spare clusters, cells, flops
     - 43, 723, 35
     - the base's
     - 47, 782, 30
     - the derivative's
   * - rounding cells added, removed
     -
     - 143, 11
     -
     - 247, 21
   * - hand-off SDC port slacks, Liberty port setup
     - within 0.0 ps, within 2.1 ps
     - within 0.1 ps, within 2.0 ps
     - within 0.0 ps, within 2.9 ps
     - within 0.0 ps, within 2.9 ps
