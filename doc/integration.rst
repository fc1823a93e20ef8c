Integration notes
=================

``nsg`` is delivered as a hard block with one supply pair. These notes give
what the chip must provide and what it can rely on. The ports, registers and
tables are in the interface description (doc/interface.rst).

Clocks and resets
-----------------

- ``clk_smp`` must be 100 MHz in functional mode, in phase with the DAC
  interface block's sample clock, and ``clk_fab`` 50 MHz. The two are treated
  as asynchronous. Both run at 25 MHz in scan shift.
- Both clocks must run while either reset is asserted, because the sample
  domain asserts its reset through a shift register on ``clk_smp`` and each
  domain sees the other's reset through a synchronizer.
- Each reset must be asserted for at least 160 ns and released in step with
  its own clock, with the release timed against that clock (recovery and
  removal are signed off with the port budgets of the interface description).
- The first AHB transfer may start in the first ``clk_fab`` cycle after
  ``rst_fab_n`` rises.

Sequencer strobes
-----------------

- ``seq_start``, ``seq_band_step`` and ``seq_mains_zc`` are one-cycle pulses on
  ``clk_smp``.
- ``seq_mains_zc`` must be pulsed once per mains cycle, at the rising zero
  crossing. A pulse at both crossings would restart the envelope at its middle
  entry and never play its second half.
- The latencies from strobe to first affected output are fixed: 10 clocks for
  ``seq_start``, 6 for ``seq_band_step`` and 8 for ``seq_mains_zc``.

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

Physical
--------

- The supply pins are the TopMetal1 straps, and TopMetal2 is left to the chip.
- Signals are routed on Metal1 to Metal5.
- The sample stream leaves on the east edge, towards the DAC interface block.
  The AHB ports and ``irq`` are on the west edge, and the strobes, the sample
  clock and reset, and the scan ports on the south edge.
- The static IR drop limit of 3% per rail is shared with the chip's grid: the
  block's own drop at its pins is given in the README, and the chip's drop to
  those pins adds to it.
