Noise synthesizer interface
===========================

This is what the chip and software see of ``nsg``: its ports, its AHB-Lite
registers and tables, and the outcome wherever two requests meet on one
address or resource. The function behind the registers is given in the
specification (doc/specification.rst). The derivative ``nsg_s2`` has the same
ports, registers and tables. It differs in the section count that ``ID``
reports, in its second coefficient table, and in the shaper depth ``D`` that
two of the rules below depend on.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk_smp``
     - in
     - 1
     - 
     - south
     - sample clock, 100 MHz (25 MHz in scan shift)
   * - ``rst_smp_n``
     - in
     - 1
     - ``clk_smp``
     - south
     - sample domain reset, active low, released in step with ``clk_smp``
   * - ``seq_start``
     - in
     - 1
     - ``clk_smp``
     - south
     - start strobe from the sequencer, one-cycle pulse
   * - ``seq_band_step``
     - in
     - 1
     - ``clk_smp``
     - south
     - band-step strobe, one-cycle pulse
   * - ``seq_mains_zc``
     - in
     - 1
     - ``clk_smp``
     - south
     - mains rising zero crossing, one pulse per mains cycle
   * - ``dac_data0``
     - out
     - 16
     - ``clk_smp``
     - east
     - earlier sample of the pair, signed
   * - ``dac_data1``
     - out
     - 16
     - ``clk_smp``
     - east
     - later sample of the pair, signed
   * - ``dac_valid``
     - out
     - 1
     - ``clk_smp``
     - east
     - the pair is a generated sample pair
   * - ``clk_fab``
     - in
     - 1
     - 
     - west
     - fabric clock, 50 MHz (25 MHz in scan shift)
   * - ``rst_fab_n``
     - in
     - 1
     - ``clk_fab``
     - west
     - fabric reset (HRESETn), active low, released in step with ``clk_fab``
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fab``
     - west
     - HSEL
   * - ``ahb_haddr``
     - in
     - 16
     - ``clk_fab``
     - west
     - HADDR, byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fab``
     - west
     - HTRANS
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fab``
     - west
     - HWRITE
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fab``
     - west
     - HSIZE
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fab``
     - west
     - HWDATA
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fab``
     - west
     - HREADY of the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fab``
     - west
     - HRDATA, from flops
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fab``
     - west
     - HREADYOUT, from a flop
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fab``
     - west
     - HRESP (1 = ERROR), from a flop
   * - ``irq``
     - out
     - 1
     - ``clk_fab``
     - west
     - interrupt, active high level, from a flop
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - scan test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - south
     - chain inputs, chains 0 to 5 on ``clk_smp``, 6 and 7 on ``clk_fab``
   * - ``scan_out``
     - out
     - 8
     - 
     - south
     - chain outputs

Every input is driven by ``sg13g2_buf_2`` and every output carries 20 fF, in
both modes.

.. list-table:: Port timing in mode func
   :header-rows: 1

   * - ports
     - budget, from the mean clock arrival at the registers
   * - ``dac_*``
     - output delay 4.0 ns max, 0 min, on ``clk_smp``
   * - ``seq_*``, ``rst_smp_n``
     - input delay 4.2 ns max, 0 min, on ``clk_smp``
   * - ``ahb_*`` inputs, ``rst_fab_n``
     - input delay 11 ns max, 0 min, on ``clk_fab``
   * - ``ahb_*`` outputs, ``irq``
     - output delay 10 ns max, 0 min, on ``clk_fab``

In mode shift the scan inputs have 10 ns and the scan outputs 10 ns of the
40 ns period on the clock of their chain, and the functional ports keep their
func budgets against the 40 ns clocks.

AHB-Lite slave
--------------

The slave accepts word transfers only (``ahb_hsize = 2``, address bits 1:0
zero), NONSEQ or SEQ, with ``ahb_hsel`` and ``ahb_hready`` high in the address
phase. Any other size, an unaligned address or an address outside the map
gives the two-cycle ERROR response and has no effect. IDLE and BUSY transfers
get a zero-wait OKAY.

- A register write completes with no wait state, unless it is a committed
  register and ``STATUS.COMMIT_BUSY`` is set, when it waits until the commit's
  acknowledge returns.
- A register read has one wait state.
- A table access waits for the sample domain's acknowledge, with at most 14
  wait states. Of these, 3 are spent only when the last table access ended
  in the cycle before, while its acknowledge falls. It ends with OKAY, or
  with ERROR when the sample domain refuses it or is in reset.
- A write to ``COMMIT`` while a commit is open completes at once and adds
  nothing, because the open commit carries every word. ``COMMIT`` reads 0.
  Writes to read-only registers are ignored with OKAY.

Registers
~~~~~~~~~

Offsets are from the base of the block. A committed register is held in the
fabric domain and reaches the sample domain only with the next commit. Fields
not listed read 0 and ignore writes. Every register resets to 0 but ``ID``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - committed
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 
     - 31:8 ``0x4E5347``, 7:0 ``SECTIONS`` (1 in the base, 2 in ``nsg_s2``)
   * - 0x004
     - ``CTRL``
     - RW
     - yes
     - 0 ``ARM``
   * - 0x008
     - ``COMMIT``
     - WO
     - 
     - any write sends every committed register to the sample domain
   * - 0x00C
     - ``STATUS``
     - RO
     - 
     - 0 ``COMMIT_BUSY`` (a commit is open, the automatic commit after a
       reset included), 1 ``ARMED``, 2 ``READY``, 3 ``RUNNING``, 4
       ``SMP_RESET`` (the sample domain is in reset), 15:8 ``BAND`` (band index
       of the last swap; after an early swap, the skipped band)
   * - 0x010
     - ``EVENTS``
     - RW1C
     - 
     - 0 ``RUN_END``, 1 ``OVERRUN``, 2 ``START_IGNORED``, 3 ``REFUSED``, 4
       ``SMP_RESET``
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 
     - 4:0, one bit for each ``EVENTS`` bit
   * - 0x018
     - ``LENGTH``
     - RW
     - yes
     - 31:0 pairs in a run, 0 for a run that ends on a disarm
   * - 0x01C
     - ``BAND``
     - RW
     - yes
     - 7:0 ``FIRST``, 15:8 ``LAST``
   * - 0x020
     - ``GAIN``
     - RW
     - yes
     - 15:0 ``SHAPED``, 31:16 ``IMPULSE``, signed, 14 fraction bits
   * - 0x024
     - ``PHASE_INC``
     - RW
     - yes
     - 31:0 phase increment, loaded at the next mains zero crossing
   * - 0x028
     - ``IMP``
     - RW
     - yes
     - 3:0 ``STATE`` (first state), 15:4 ``DWELL`` (its dwell), 19:16 ``SHIFT``
       (dwell unit, 2^SHIFT pairs)
   * - 0x030 to 0x03C
     - ``SEED0`` to ``SEED3``
     - RW
     - yes
     - 31:0 seed of lane 0 to 3
   * - 0x040 to 0x07C
     - ``STATE0`` to ``STATE15``
     - RW
     - yes
     - 0 ``CLASSA``, 1 ``BURST``, 2 ``ENVELOPE``, 14:8 ``LENGTH`` (burst
       template length less one)
   * - 0x080
     - ``RUN_COUNT``
     - RO
     - 
     - 31:0 pairs stepped in the current run, or in the last run until the
       current run steps its first pair

``irq`` is high while ``EVENTS & IRQ_ENABLE`` is not zero. ``EVENTS.REFUSED`` is
set by a table access that the sample domain refused, and ``EVENTS.SMP_RESET``
when the fabric, out of its own reset, sees the sample domain enter reset. The other events come with
the status snapshots. ``STATUS`` and ``RUN_COUNT`` show the last snapshot, which
is at most 260 ns old when a read of them completes. From the fabric's sight of
a sample reset until the first snapshot after it, ``STATUS`` bits 3:1 and 15:8
and ``RUN_COUNT`` read 0. ``STATUS.COMMIT_BUSY`` is the fabric's own bit. A
commit is applied at most 60 ns after the ``clk_fab`` edge that ends its
``COMMIT`` write, and ``COMMIT_BUSY`` falls at most 60 ns after that.

These bounds hold at 100 MHz on ``clk_smp`` and 50 MHz on ``clk_fab``. They
count one late edge at the first stage of every synchronizer that a crossing
passes:

- commit: 1 ``clk_fab`` cycle to launch, then 2 ``clk_smp`` stages, the late
  edge and the capture (60 ns). The acknowledge returns through 2 ``clk_fab``
  stages and the late edge (60 ns).
- snapshot: a snapshot arrives at most 90 ns after it is taken (the request
  toggles one ``clk_smp`` cycle after, then 2 ``clk_fab`` stages, the late
  edge and the load), the next one is taken at most 40 ns after that arrival,
  and a register read takes 40 ns.
- table access: 2 ``clk_fab`` cycles to raise the request, the request
  synchronizer (30 ns), 8 ``clk_smp`` cycles of service and acknowledge, and
  the acknowledge synchronizer and the response (4 ``clk_fab`` cycles with the
  late edge). A request waits for the last access's acknowledge to fall,
  which takes 3 more ``clk_fab`` cycles at most.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - window
     - table
     - word
   * - 0x1000 to 0x17FF
     - ``coef[0]``
     - band ``b`` at 0x1000 + 8b (bits 31:0) and 0x1004 + 8b (bits 63:32)
   * - 0x1800 to 0x1FFF
     - ``coef[1]``
     - as ``coef[0]``, only with two or more sections as in ``nsg_s2``
       (ERROR otherwise)
   * - 0x2000 to 0x27FF
     - ``coef[2]``
     - as ``coef[0]``, only with three sections (ERROR otherwise)
   * - 0x3000 to 0x33FF
     - ``markov``
     - entry ``16X + j`` at 0x3000 + 4(16X + j)
   * - 0x4000 to 0x47FF
     - ``alias``
     - entry ``16X + a`` at 0x4000 + 8(16X + a) (bits 31:0) and 0x4004 + 8(16X + a)
       (bits 47:32 in 15:0)
   * - 0x6000 to 0x7FFF
     - ``burst``
     - word ``w`` (0 to 2047) at 0x6000 + 4w
   * - 0x8000 to 0x8FFF
     - ``envelope``
     - entry ``e`` (0 to 1023) at 0x8000 + 4e, bits 15:0

A write of one half of a coefficient or alias word leaves the other half as it
was. Unused bits of a table word read 0.

Outcome of colliding requests
-----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ``seq_start`` and ``seq_band_step`` in one cycle
     - the run starts, the band step is ignored
   * - ``seq_start`` and ``seq_mains_zc`` in one cycle
     - both act: the run starts and the phase is cleared
   * - ``seq_band_step`` and ``seq_mains_zc`` in one cycle
     - both act
   * - two accepted band steps 1 or 2 cycles apart
     - the second swap installs the shadow as it stands, which is the band
       already active, ``EVENTS.OVERRUN`` is set and the band index still
       advances
   * - a band step outside cycles ``c0 + 3 + D`` to ``c0 + 1 + D + N`` of a
       run of ``N`` pairs started in cycle ``c0`` (``D`` is the shaper depth,
       2 in the base and 4 in ``nsg_s2``)
     - ignored, so that every accepted band step has the latency of 6 clocks
   * - ``seq_start`` while not ready, including the ``5 + D`` cycles after a
       run ends (7 in the base, 9 in ``nsg_s2``)
     - ignored, ``EVENTS.START_IGNORED`` set
   * - a table access around arming
     - a coefficient table access is served only if the sample domain decides
       it while idle. Once the arm is applied it gets ERROR
   * - a table access around a start
     - served if the sample domain decides it before the cycle in which it
       accepts the start, otherwise ERROR until the generator is ready again
       after the run. The start is never delayed
   * - a commit followed by a write to a committed register
     - the write waits until the commit is acknowledged and then completes.
       The sample domain takes every word as it was at the commit
   * - a write to a committed register, then ``COMMIT``, in consecutive
       transfers
     - the commit carries the new value
   * - a commit while the sample domain is in reset
     - completes at once, and the automatic commit after the reset sends the
       words. A write of ``CTRL.ARM = 1`` during the sample reset is kept and
       re-arms the generator with that automatic commit
   * - a disarm commit while running
     - the run ends with whole pairs, ``EVENTS.RUN_END`` is set
   * - ``rst_smp_n`` during a table access
     - the access ends with ERROR, or with OKAY if its acknowledge had already
       been returned. A write is made whole or not at all
   * - ``rst_fab_n`` during a table access
     - a write already seen by the sample domain is made whole with the held
       data, otherwise not at all. After the reset no request is raised until
       the acknowledge has fallen
   * - ``rst_smp_n`` during a commit
     - the commit is cancelled and ``COMMIT_BUSY`` falls. The automatic commit
       after the reset sends every word, with ``CTRL.ARM`` cleared
   * - ``rst_fab_n`` during a commit
     - the sample domain applies the commit with every word as it was at the
       commit, or drops it, and then disarms. A run ends as on a disarm, with
       every pair in the pipeline output with its generated value
   * - a commit that changes ``BAND.FIRST`` while the generator is ready, or
       loading after its preload has started, or draining after the end of a
       run has fetched ``BAND.FIRST``
     - the new ``BAND.FIRST`` is preloaded as on arming, ``STATUS.READY``
       drops for 3 cycles and a start strobe in those cycles is ignored with
       ``EVENTS.START_IGNORED`` (specification, section Control)
   * - a commit of ``LENGTH`` during a run
     - the run keeps the ``LENGTH`` of its start, and the next run takes the
       new one
   * - ``rst_fab_n`` during a status transfer
     - the transfer is cancelled, and a fresh snapshot is sent after the reset
   * - both resets together
     - both domains reset. After the later release the fabric sends the reset
       configuration
