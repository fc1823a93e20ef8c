First route to GDS and the first whole sign-off runs
====================================================

The back end took the placed database through the clock tree, global route,
detailed route, a scripted timing ECO on the routed database, stream-out and
the hand-off views, with 8 threads. Two whole sign-off runs were made on
copies of the layout (``-D layout=build/probeN``), one before the ECO and one
after it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ``clk_smp`` (ns)
     - TNS (ns)
     - failing endpoints
     - worst hold (ns)
     - overflow
   * - clock tree, after repair
     - +0.222
     - 0
     - 0
     - 
     - 
   * - global route, before repair
     - -0.732
     - -37.0
     - 86
     - -0.037
     - 0
   * - global route, after repair
     - -0.577
     - -15.9
     - 37
     - -0.014
     - 0
   * - detailed route
     - -0.354
     - -5.2
     - 19
     - -0.030
     - 
   * - timing ECO on the routed database
     - +0.054
     - 0
     - 0
     - +0.030
     - 

``clk_fab`` kept more than 4.7 ns of setup slack throughout. The router left
no violation. The clock tree put the ``clk_smp`` port registers within 0.28 ns
of their mean arrival at the slow corner, with a clock-pin slew of at most
150 ps there.

First sign-off run, before the ECO
----------------------------------

::

    FAIL  parasitics   fail slow_1p08V_125C: 3 of 39909 loaded nets have no or partial parasitics: ahb_hwdata[4], ahb_htrans[0], net13642
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place12299/X 344.6 fF (at most 300)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.35395 ns, u_shaper.starting[1]$_DFF_PN0_/Q to u_shaper.g_section[0].u_section.y1[9]$_DFF_PN0_/D
                       fail hold/func/fast_1p32V_m40C: -0.029748 ns, u_classa.u_table.rdata[14]$_DFF_P_/Q to g_lane[3].u_lane.base_q[5]$_DFF_PN0_/SCD
    ERROR power        the parasitics do not fit the layout (net ahb_hwdata\[4\]_buffer13651 not found)
    ERROR ir           (the same)

The parasitics and power errors had one cause. The input buffers of two ports
had been given instance names that held the port's bit index in brackets,
``ahb_hwdata[4]_buffer13651``, which the extracted SPEF and the netlist then
read as a bus bit. The back end now names such buffers without brackets. The
setup and hold misses were fixed by the scripted timing ECO.

Second sign-off run, after the ECO
----------------------------------

::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_markov.u_table.addr_q[5]$_DFF_P_/D 2.54 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place12299/X 308.1 fF (at most 300)
    PASS  drc          3 of 3 items passed, 1063 s
    PASS  lvs          14 of 14 items passed
    SIGNOFF FAIL nsg (not signed off): 28 passed; failed: electrical, record

Its main figures: setup slack +0.054 ns and hold slack +0.030 ns at the worst
corner, power 36.8 mW on the workload (6.6 mW of it in the SRAMs), static IR
drop 2.23% (26.7 mV), cell area 578,053 um2 at 62.0% utilization, 1,884 mm of
signal wire. The own checks on the same final netlist, with the typical
SPEF of the hand-off views, all passed, among them idle over full-load power
of 13.0% (3.915 mW over 30.197 mW of standard cells) and 95.3% of flops
behind clock gates.

Rebuild by make
---------------

The stages were then rebuilt by make from the committed scripts (the buffer
names fixed in detailed placement, so from that stage on), and ``make
signoff`` ran the whole sign-off on the result with ``--record``::

    PASS  slack        36 of 36 items passed
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 21 pins over; worst u_markov.u_table.addr_q[5]$_DFF_P_/D 3.02 ns (at most 2.507)
                       fail capacitance/func/slow_1p08V_125C: 6 pins over; worst fanout14955/X 465.9 fF (at most 300)
    PASS  drc          3 of 3 items passed, 1182 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL nsg (not signed off): 28 passed; failed: electrical

Setup slack +0.083 ns, hold slack +0.030 ns, IR drop 2.25%, power 36.8 mW,
cell area 579,267 um2 at 62.1% utilization. The rebuilt route has more slew
and capacitance misses than the database of the second run (3 pins). The
flow runs no design repair after the routed timing ECO, which is where the
next run starts. The own checks on this netlist all passed (idle over full
load 12.9%, 95.3% of flops gated, eight chains shift, no unknown control
output, latencies 10, 6 and 8, outline 53.99% at 1.504, no TopMetal2).

What was not run: the decks' density rules (not asked for a block) and the
strict antenna deck of the closing notes.
