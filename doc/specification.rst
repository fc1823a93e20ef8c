Noise synthesizer specification
===============================

The block ``nsg`` produces the noise stream of the test generator: two 16-bit
samples on every rising edge of the 100 MHz sample clock ``clk_smp``, which is
200 MS/s at the DAC interface. Four Gaussian lanes feed the generator. Lanes 0
and 1 drive a cascade of ``SECTIONS`` all-pole shaper sections, and lanes 2 and
3 drive the impulse path, where a 16-state Markov chain gates a Middleton
class-A draw, recorded burst templates and a mains-synchronous envelope. The
mixer applies gains, sums, saturates and registers the pair. An AHB-Lite slave
on the 50 MHz fabric clock ``clk_fab`` holds the configuration and loads the
six SRAM tables (seven with two sections).

The ports, registers and tables seen by software and by the chip are given in
the interface description (doc/interface.rst). This document gives the
function, the timing of every event, and the implementation plan. The
reference model in ``model/`` follows this document and nothing else.

We build one revision with truncating state write-back (the base) and one with
round-half-to-even write-back (the ECO revision, section ECO). ``SECTIONS`` is 1,
chosen from the first synthesis (section Size). The derivative ``nsg_s2`` is the
base with two sections, each with its own feed stage (section Derivative
nsg_s2).

Size
----

The plan allows one to three sections and asks for the count nearest 30,000
cells that keeps every strobe latency within 12 clocks and the ECO within 300
cells. With the RTL as it stood at the first full synthesis (ORFS with the
area script, buffers and ties aside), one section gave 31,143 logic cells, and
the section alone is about 5,900. Two sections are therefore about 37,000 and
three about 43,000, so one section is nearest. A trial of the rounding on one
section's write-back costs 48 to 72 cells a state when it is folded into the
constant rows of the carry-save tree, or 70 to 94 as a plain incrementer. That
is 96 to 188 cells for the two states of one section, against 192 to 376 for
two sections, before resizes and moves. The trial synthesized the write-back
alone; the ECO is also tried as a patch on the mapped base netlist before RTL
freeze. With the feed stage and the carry-select write-back, one section gives
31,257 logic cells (buffers and ties aside). As a patch on the mapped netlist
of this RTL the rounding adds 126 cells and removes 10, and no driver that
gains a load is within 0.8 ns of its limit, so no resize is expected. The runs
are recorded in ``runs/``.

Conventions
-----------

- Cycle ``c`` of a clock is the period that ends with rising edge ``c``. An
  input is *in cycle c* when it is sampled by edge ``c``. A register written
  by edge ``c`` is *visible in cycle c + 1*.
- A commit is *applied in cycle a* when the sample domain first uses its
  words in cycle ``a``.
- A latency of ``L`` clocks means that a strobe in cycle ``c`` first changes
  the outputs that are visible in cycle ``c + L``. It equals the number of
  registers on the path, counting the input and output registers.
- ``x >>> n`` is an arithmetic right shift, which truncates toward minus
  infinity. ``sat16(v)`` clamps ``v`` to [-32768, 32767].
- ``a[h:l]`` is a bit field. Table words and register fields are unsigned
  unless they are called signed, and signed values are two's complement.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - drives
   * - ``clk_smp``
     - 10 ns
     - 40 ns
     - generator, SRAMs, output registers, sample side of the crossings
   * - ``clk_fab``
     - 20 ns
     - 40 ns
     - AHB slave, registers, ``irq``, fabric side of the crossings

The two clocks are asynchronous in both modes. Mode ``func`` holds
``scan_en = 0`` and ``scan_mode = 0``, and mode ``shift`` holds both at 1.

Resets
~~~~~~

``rst_smp_n`` and ``rst_fab_n`` are active low. The chip's reset controller
asserts them asynchronously and releases them in step with their own clock.
Both clocks must run while either reset is asserted, and each reset must stay
asserted for at least 160 ns (16 ``clk_smp`` or 8 ``clk_fab`` cycles). That
length covers the other domain's two-stage synchronizer (40 ns on the fabric
side), the cancellation of a crossing transfer, and the end of a table access
in flight.

- The fabric domain uses ``rst_fab_n`` directly, for assertion and release,
  but for the committed registers, the commit request and the fabric's
  synchronizer of the sample reset. These assert through a three-stage shift
  of ``rst_fab_n`` on ``clk_fab`` and release with it (section Crossings).
  The first AHB transfer can start in the first ``clk_fab`` cycle after the
  release.
- The sample domain releases directly on ``rst_smp_n`` but asserts through a
  three-stage shift of ``rst_smp_n`` on ``clk_smp``, so that no flop changes
  between edges. The SRAM enables (``A_MEN``, ``A_WEN``, ``A_REN``) fall at
  the second ``clk_smp`` edge after the assertion, and every other sample flop
  is reset just after the third edge, one clock after the last SRAM access has
  ended. The sample domain counts as in reset from that third edge until the
  release.
- Each domain sees the other's reset only through a two-stage synchronizer
  (module ``nsg_sync``).

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - event
     - sample domain
     - fabric domain
   * - ``rst_smp_n`` asserted
     - the generator runs on for two edges and stops at the third, from which
       the output is zero with ``dac_valid`` low and strobes are ignored and
       set no event. The
       tables keep their contents
     - registers stay accessible. ``CTRL.ARM`` is cleared, ``EVENTS.SMP_RESET``
       is set, an open commit is cancelled (``COMMIT_BUSY`` falls), and a table
       access waiting or issued ends with ERROR
   * - ``rst_smp_n`` released
     - leaves reset disarmed, with every register at its reset value
     - sends the whole configuration (an automatic commit) once the
       synchronizer shows the release, then the next status snapshot arrives
   * - ``rst_fab_n`` asserted
     - disarms, so a run stops as it does on a disarm commit. A table request
       already seen is completed or dropped as a whole, and an open commit is
       applied with its words as committed or dropped
     - every register at its reset value, bus outputs ``ahb_hreadyout = 1``,
       ``ahb_hresp = 0``, ``irq = 0``
   * - ``rst_fab_n`` released
     - receives the automatic commit of the reset configuration, then sends a
       fresh status snapshot
     - waits for the table acknowledge to fall before any new table request

Modes
~~~~~

Scan shift holds both resets inactive by case analysis and forces every SRAM
``A_MEN`` low through ``scan_mode``. Clock gates pass the clock when
``scan_en = 1`` (pin ``SCE``).

Gaussian lanes
--------------

Each lane ``i`` (0 to 3) holds a combined Tausworthe generator (taus88) of
three 32-bit components ``s1``, ``s2``, ``s3``. One step is::

    s1 = ((s1 & 0xFFFFFFFE) << 12) ^ (((s1 << 13) ^ s1) >> 19)
    s2 = ((s2 & 0xFFFFFFF8) <<  4) ^ (((s2 <<  2) ^ s2) >> 25)
    s3 = ((s3 & 0xFFFFFFF0) << 17) ^ (((s3 <<  3) ^ s3) >> 11)
    u  = s1 ^ s2 ^ s3

with 32-bit logical shifts. Arming loads the components from register
``SEEDi``::

    s1 = (SEEDi ^ 0x9E3779B9) | 0x00000002
    s2 = (SEEDi ^ 0x7F4A7C15) | 0x00000008
    s3 = (SEEDi ^ 0x94D049BB) | 0x00000010

Every pair that the generator produces takes exactly one step of every lane,
and the lanes hold their state between runs. The uniform ``u`` of lane ``i``
for pair ``k`` is written ``u_i[k]``. Within one arming the first pair of the
first run uses the first step after the seed, and the first pair of a later run
uses the step after the last pair of the run before it.

Inverse CDF
~~~~~~~~~~~

The Gaussian ``g_i[k]`` is a piecewise-linear inverse normal CDF of ``u_i[k]``
with a standard deviation of 4096 LSB::

    m     = u[30:12]                 (19 bits)
    t     = ~m                       (19 bits, tail distance)
    if t == 0:
        mag = 20074                  (segment 76)
    else:
        z     = leading zeros of t in 19 bits        (0 to 18)
        n     = (t << z) & 0x7FFFF                   (n[18] = 1)
        index = 4 * z + n[17:16]
        frac  = n[15:6]                              (10 bits)
        mag   = base[index] - ((delta[index] * frac) >> 10)
    g = u[31] ? -mag : mag           (signed 16 bits)

The segment table is generated by ``model/gen_icdf.py``, which also writes the
ROM ``rtl/nsg_icdf.sv``. Segment ``4z + sub`` spans the tail distance from
``(4 + sub) * 2^(16 - z)`` to ``(5 + sub) * 2^(16 - z)``, and ``base`` is
``round(4096 * Phi^-1(1 - (t + 0.5) / 2^20))`` at its lower end. The largest
magnitude is 20074 (4.90 standard deviations).

.. include:: icdf_table.rst

Uniform bits for the draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits ``u[11:0]`` of every lane are not used by the inverse CDF. The draws of
the impulse path take them as follows.

.. list-table::
   :header-rows: 1

   * - draw
     - bits, for pair ``k``
   * - class-A entry index ``a[k]`` (4 bits)
     - ``u_0[k][3:0]``
   * - class-A threshold uniform ``v[k]`` (16 bits)
     - ``{u_1[k][11:0], u_0[k][11:8]}``
   * - Markov transition uniform ``w[k]`` (16 bits)
     - ``{u_3[k][11:0], u_2[k][11:8]}``

Spectrum shaper
---------------

The shaper input pair for pair ``k`` is ``(g_0[k], g_1[k])``, lane 0 holding the
earlier sample. Every section has a feed stage in front of its recursion. The
feed stage takes the input pair one cycle ahead and registers ``p0`` and the
feed-forward terms of ``acc1`` (``(p1 << 12) - a1*p0`` with the constant row,
in carry-save form), so that the recursion adds only registered input terms.
It uses the coefficient word that is active in the cycle in which its section
computes the pair, which is the shadow word when a swap falls in between. The
shaper is therefore ``D = 2 * SECTIONS`` cycles deep, 2 in the base and 4 in
``nsg_s2``. The RTL and the model also accept three sections, built without
feed stages (``D = 3``, section ``s`` at ``c0 + 5 + s + k`` below), which no
revision uses.

Section ``s`` (0 to ``SECTIONS - 1``) takes the output pair of
section ``s - 1`` as its input. Each section holds two 16-bit signed states,
``s1 = y1`` and ``s2 = y0`` of the pair before, and one active coefficient word.
With two sections the feed stage of section 1 takes the output of section 0
in the cycle after section 0 has computed it, so section 1 works on pair ``k``
while section 0 already works on pair ``k + 2``.

Coefficient word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 13:0
     - ``a1``
     - signed, 12 fraction bits (range [-2, 2))
   * - 27:14
     - ``a2``
     - signed, 12 fraction bits
   * - 41:28
     - ``c1`` (``a1*a1 - a2``)
     - signed, 11 fraction bits (range [-4, 4)), because ``c1`` reaches 3
   * - 55:42
     - ``c2`` (``a1*a2``)
     - signed, 12 fraction bits
   * - 59:56
     - ``shift``
     - input shift, 0 to 15
   * - 63:60
     - reserved
     - written as 0, no effect

``c1`` and ``c2`` are taken from the table as written, so software computes
and rounds them. The hardware never derives them from ``a1`` and ``a2``.

Recursion
~~~~~~~~~

For the input pair ``(x0, x1)`` of one section::

    p0  = x0 >>> shift
    p1  = x1 >>> shift
    acc0 = (p0 << 12) - a1*s1 - a2*s2
    acc1 = (p1 << 12) - a1*p0 + 2*c1*s1 + c2*s2
    y0  = write_back(acc0)
    y1  = write_back(acc1)
    s1 <= y1
    s2 <= y0

The sums are exact (34 bits are enough). The base revision truncates,
``write_back(acc) = sat16(acc >>> 12)``. The ECO revision rounds half to even,
``write_back(acc) = sat16(round_half_even(acc / 4096))``. The section output is
``(y0, y1)``, which is also its new state. The states of every section are zero
for the first pair of every run. They are cleared in the cycle before the
first pair reaches the section, so the products carry no first-pair mask.

The recursion closes in one clock: the states written by one edge feed the next
cycle's products, sum, write-back and saturation. The section output is the
state register itself. With two sections it feeds the next section's feed
stage, so no path runs from the states of one section into the recursion of
the next within one cycle.

Coefficient double buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

Every section holds a shadow word and an active word. The band counter ``band``
indexes the coefficient tables (256 bands, one word per band in each
section's table).

- A *fetch* of band ``b`` reads word ``b`` of every section's table. The
  shadow words are written 2 cycles after the fetch starts: a fetch started in
  cycle ``f`` is visible in the shadow from cycle ``f + 2``.
- A *swap* copies every shadow word into its active word in the same edge. A
  swap visible in cycle ``a`` takes the shadow as it was visible in cycle
  ``a - 1``, and starts the fetch of the next band in cycle ``a``.
- The next band after ``b`` is ``b + 1``, or ``BAND.FIRST`` after
  ``BAND.LAST``. When ``BAND.LAST < BAND.FIRST`` the index wraps from 255 to 0.
  During a run the next band follows ``BAND`` as it stands, so after a commit
  that moves the range a band outside it steps up, through 255 and 0, until it
  meets the new ``BAND.LAST``.

Arming sets ``band = BAND.FIRST`` and fetches it (the preload). The start of a
run swaps, so the first pair of every run uses ``BAND.FIRST``. Every swap
advances ``band`` to the next band and fetches it. A band step strobe in cycle
``c`` that is accepted (section Control) makes a swap visible in cycle
``c + 2``. The start strobe in cycle ``c0`` makes its swap visible in cycle
``c0 + 2`` as well.

A swap that comes before its shadow was refreshed (two swaps visible in cycles
``a`` and ``a'`` with ``a' - a <= 2``) installs the shadow as it stands and sets
``EVENTS.OVERRUN``. After a single early swap the shadow still holds the band
already active, so that band is applied again and the next one is skipped,
because the band index advances on every swap. Longer chains of early swaps
follow the same cycle rules. Section ``s`` computes pair ``k`` in cycle
``c0 + 6 + 2s + k`` of a run started in cycle ``c0``, its feed stage one cycle
earlier, and uses the active word visible in that cycle. The last section
computes pair ``k`` in cycle ``c0 + 4 + D + k``. A band boundary therefore
reaches section ``s`` two pairs earlier than section ``s - 1``, as in any
pipelined cascade.

Impulse path
------------

Markov chain
~~~~~~~~~~~~

The chain has 16 states. The Markov table holds 16 entries ``j`` for every
state ``X``, at word ``16*X + j``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``threshold``, cumulative, compared with ``w``
   * - 19:16
     - ``next``, the destination state
   * - 31:20
     - ``dwell``, the dwell in the destination, in units of ``2^IMP.SHIFT`` pairs

The chain moves in pairs while the generator runs. Each run starts in state
``IMP.STATE`` at pair 0 with dwell ``IMP.DWELL``. When the chain enters a state
``X`` at pair ``k`` (the run's first pair counts as an entry, and so does a
transition from a state to itself), it takes ``w[k]`` and picks the entry::

    j = the first j in 0..14 with threshold[X][j] > w[k], else 15
    D(dwell) = max(dwell << IMP.SHIFT, 24)

The first state's dwell is ``max(IMP.DWELL << IMP.SHIFT, 24)`` by the same
rule. Each entry takes ``IMP.SHIFT`` as it stands at that entry. The chain
stays in ``X`` for ``D`` pairs, from pair ``k`` to pair ``k + D - 1``, and
enters ``next[X][j]`` with the dwell of entry ``j`` at pair ``k + D``. Entry
15 is taken whenever entries 0 to 14 all fail, so a row of zeros, or
``w = 0xFFFF``, always leads to entry 15. The minimum dwell of 24 pairs covers
the scan of up to 16 table words that runs in parallel with the dwell. The
state of pair ``k`` is written ``X[k]``.

Class-A draw
~~~~~~~~~~~~

The alias table holds 16 entries for every state, at word ``16*X + a``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - ``threshold``
   * - 31:16
     - ``scale_a``, 4 integer and 12 fraction bits
   * - 47:32
     - ``scale_b``, same format

For pair ``k`` the entry ``E = alias[16*X[k] + a[k]]`` is read and::

    scale = (v[k] < E.threshold) ? E.scale_a : E.scale_b
    ca0   = sat16((g_2[k] * scale) >>> 12)
    ca1   = sat16((g_3[k] * scale) >>> 12)

The draw is made for every pair, and its result is used only where the state
gates it.

Burst templates
~~~~~~~~~~~~~~~

The burst table is one space of 2048 words, two samples a word (bits 15:0 are
the earlier, signed). Template ``X`` occupies words ``128*X`` to ``128*X + 127``.
Words 0 to 1023 lie in macro ``burst[0]`` and 1024 to 2047 in ``burst[1]``.
Let ``p[k]`` be the number of pairs since the chain last entered a state (0 at
the entry pair). Then::

    if STATE[X].BURST and p[k] <= STATE[X].LENGTH:
        word = burst[128*X[k] + p[k]]
        b0, b1 = word[15:0], word[31:16]
    else:
        b0, b1 = 0, 0

``STATE[X].LENGTH`` is the template length less one (0 to 127 pairs).

Envelope
~~~~~~~~

A 32-bit phase accumulator ``phase`` runs on every ``clk_smp`` cycle out of
reset, whether the generator runs or not. It adds ``increment`` in every cycle.
Reset clears both ``phase`` and ``increment``. A mains zero-crossing strobe
``seq_mains_zc`` in cycle ``c`` makes ``phase = 0`` visible in cycle ``c + 2``
and loads ``increment`` from ``PHASE_INC`` in the same edge, so the phase is
``(c' - c - 2) * increment`` (modulo 2^32) in cycle ``c'`` until the next strobe.
A new ``PHASE_INC`` therefore takes effect at the next zero crossing.

The envelope table holds one mains cycle in 1024 unsigned words of 1 integer
and 15 fraction bits. The sequencer pulses ``seq_mains_zc`` once per mains
cycle, at the rising zero crossing, and software sets ``PHASE_INC`` to
``2^32 / (mains period in clk_smp cycles)``, which is 2147 at 50 Hz. The
envelope factor of the output visible in cycle ``t`` is::

    env = STATE[X].ENVELOPE ? envelope[phase(t - 6)[31:22]] : 0x8000

where ``X`` is the state of that output's pair and ``phase(t - 6)`` is the
phase visible in cycle ``t - 6``.

Impulse sum
~~~~~~~~~~~

::

    imp0 = sat16((STATE[X].CLASSA ? ca0 : 0) + b0)
    imp1 = sat16((STATE[X].CLASSA ? ca1 : 0) + b1)

Impulse pipeline
~~~~~~~~~~~~~~~~

The impulse pair of pair ``k`` must reach the mixer in the same cycle as the
shaper output, ``c0 + 5 + D + k``. The alias address register therefore loads
at the lanes' step edge, from the uniform that the step gives, with the Markov
state of pair ``k`` already known in the step cycle.

.. list-table::
   :header-rows: 1

   * - visible in cycle
     - class-A draw
     - burst
   * - ``c0 + 2 + k``
     - Markov state ``X[k]``, step
     - position ``p[k]``
   * - ``c0 + 3 + k``
     - alias address, lane uniforms
     - burst address
   * - ``c0 + 4 + k``
     - 
     - macro address
   * - ``c0 + 5 + k``
     - alias entry captured
     - 
   * - ``c0 + 6 + k``
     - scale selected and lanes 2 and 3 scaled
     - burst word captured
   * - ``c0 + 7 + k``
     - impulse sum ``imp0``, ``imp1``, followed by ``D - 2`` pad registers
     - 

Mixer
-----

``GAIN.SHAPED`` and ``GAIN.IMPULSE`` are signed with 14 fraction bits (range
[-2, 2)). For every pair, with ``(y0, y1)`` the last section's output::

    ge   = (GAIN.IMPULSE * env) >>> 15            (18 bits signed)
    out0 = sat16((GAIN.SHAPED * y0 + ge * imp0) >>> 14)
    out1 = sat16((GAIN.SHAPED * y1 + ge * imp1) >>> 14)

``dac_data0 = out0`` and ``dac_data1 = out1`` with ``dac_valid = 1`` in the
cycle of the pair. In every other cycle ``dac_data0``, ``dac_data1`` and
``dac_valid`` are 0.

``GAIN.SHAPED`` and ``GAIN.IMPULSE`` act in different stages, so a ``GAIN``
commit during a run may give one pair with the new ``GAIN.SHAPED`` and the old
``GAIN.IMPULSE``.

Control
-------

The sample domain has four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
     - left by
   * - idle
     - disarmed, every root clock gate closed but the control branch
     - a commit with ``CTRL.ARM = 1``
   * - loading
     - lanes seeded, preload of ``BAND.FIRST`` in flight
     - preload done (ready)
   * - ready
     - armed, waiting for ``seq_start``
     - an accepted start (running), or a disarm (idle)
   * - running
     - pairs are generated
     - the run ends (ready again after the end, or idle on a disarm)

A commit with ``CTRL.ARM = 1`` applied in cycle ``a`` in state idle arms: it
loads the lane seeds and starts the preload. ``STATUS.READY`` is reported from
cycle ``a + 4``, and a start strobe in cycle ``a + 3`` or later is accepted. A
commit with ``CTRL.ARM = 0`` disarms from any state. A commit that leaves
``CTRL.ARM`` as it is changes only the other configuration words, at a cycle
that the crossing decides, so software changes the words that shape the
stream while disarmed.

A commit applied in cycle ``a`` that changes ``BAND.FIRST`` after a fetch of
``BAND.FIRST`` has started (the preload, or the one at the end of a run) and
before the next start is accepted preloads the new ``BAND.FIRST`` as arming
does, without seeding the lanes. The state is loading from cycle ``a + 1``,
``STATUS.READY`` is reported again from cycle ``a + 4``, start strobes in
cycles ``a`` to ``a + 2`` are ignored, and a start strobe in cycle ``a + 3`` or
later uses the new ``BAND.FIRST``. A start strobe in cycle ``a - 1`` that is
accepted keeps the old preload.

Start
~~~~~

``seq_start`` in cycle ``c0`` is accepted in state ready. The run then generates
``LENGTH`` pairs, or pairs until a disarm when ``LENGTH = 0``. A run keeps the
``LENGTH`` applied by cycle ``c0 + 1``, so a commit during the run changes
only the length of the next run. Pair ``k`` is
visible at the outputs in cycle ``c0 + 8 + D + k``, which is a start
latency of 10 clocks in the base and 12 in ``nsg_s2``. The lanes take their steps
for the pairs in cycles ``c0 + 2`` to ``c0 + 1 + LENGTH``.

A start strobe that is not accepted is ignored and sets
``EVENTS.START_IGNORED``. After a run of ``N = LENGTH`` pairs started in cycle
``c0``, strobes in cycles ``c0 + 1`` to ``c0 + N + 5 + D`` are ignored and a strobe
in cycle ``c0 + N + 6 + D`` or later is accepted, because the end of a run
preloads ``BAND.FIRST`` again, unless a commit preloads once more (section
Control). That is cycle ``c0 + N + 8`` in the base and
``c0 + N + 10`` in ``nsg_s2``. The Markov chain restarts in ``IMP.STATE``, the burst
position restarts and the shaper states are zero for every run. The lanes go
on from where the last run left them.

A disarm applied while running ends the run after the pair that the lanes are
stepping in that cycle. The pairs already in the pipeline are output, so the
stream ends with whole pairs. ``RUN_COUNT`` gives the number of pairs of the
run.

Band step
~~~~~~~~~

``seq_band_step`` in cycle ``c`` is accepted in cycles ``c0 + 3 + D`` to
``c0 + 1 + D + N`` of a run of ``N`` pairs. Its swap is visible in cycle ``c + 2``, and the
first output that it changes is visible in cycle ``c + 6`` for any number of
sections. That output is the last section's result for pair ``c - c0 - 2 - D``,
so every accepted band step changes one of pairs 1 to ``N - 1`` with the same
latency, and pair 0 always uses ``BAND.FIRST``. A band step in any other cycle,
including the cycle of the start strobe, is ignored. A band step in or after
the cycle in which a disarm is applied is ignored, so a run ended by a disarm
takes steps up to cycle ``c0 + N``. The end of a run fetches
``BAND.FIRST`` again in cycle ``c0 + N + 4 + D``, after the last accepted swap has
started its fetch.

Mains zero crossing
~~~~~~~~~~~~~~~~~~~

``seq_mains_zc`` acts in every state. The first output that a strobe in cycle
``c`` changes is visible in cycle ``c + 8``.

Strobes in one cycle
~~~~~~~~~~~~~~~~~~~~

Each strobe acts by its own rule. A start with a mains crossing in one cycle
starts the run and clears the phase. A start with a band step in one cycle
starts the run and ignores the band step. A band step with a mains crossing in
one cycle does both.

.. list-table:: Strobe latencies
   :header-rows: 1

   * - strobe
     - registers on the path
     - base (clocks)
     - ``nsg_s2`` (clocks)
   * - ``seq_start``
     - input, gate enable, lane (3), shaper (``D``), mixer (2), output
     - 10
     - 12
   * - ``seq_band_step``
     - input, active word, last section state, mixer (2), output
     - 6
     - 6
   * - ``seq_mains_zc``
     - input, phase, SRAM read, capture, envelope gain, mixer (2), output
     - 8
     - 8

Only the start latency depends on the depth. A band step changes the active
word of every section in one clock, and each feed stage already uses the word
of its section's cycle, so the path runs through the last section's state
alone. The envelope read is timed from the mixer
(``phase(t - 6)`` for the output of cycle ``t``), so the mains path is the same
at any depth. Every latency is fixed and within the limit of 12 clocks, which
the start latency of ``nsg_s2`` reaches.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - generator reads
   * - ``coef[s]``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - coefficient words of section ``s``, one per band
     - one word per swap
   * - ``markov``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - transition entries
     - up to 16 words per state entry
   * - ``alias``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - class-A entries
     - one word per pair
   * - ``burst[0]``, ``burst[1]``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - burst templates
     - one word per pair while a template plays
   * - ``envelope``
     - RM_IHPSG13_1P_1024x16_c2_bm_bist
     - one mains cycle
     - one word per cycle while running

Every macro runs on ``clk_smp`` with ``A_DLY`` tied high and the BIST pins tied
off. Address, data and controls come straight from flops, and ``A_DOUT`` is
captured by a flop beside the macro with no logic in between. Writes wider than
32 bits write one half at a time through ``A_BM``. The tables keep their
contents through either reset.

Table access
~~~~~~~~~~~~

Software reads and writes the tables over AHB (doc/interface.rst) while the
generator does not need them. The sample domain decides each request in the
cycle that it sees it.

- A coefficient table request is refused in every state but idle.
- Any other table request is served only in states idle and ready, and is
  refused in the cycle in which a start is accepted. The cycles after a run
  (``c0 + N + 1`` to ``c0 + N + 5 + D``), in which the last pairs still read the
  tables, belong to no such state.
- Otherwise the access is made in the next cycle, with a read captured two
  cycles later, and the request is acknowledged.

A refused request is acknowledged with the refusal bit, makes no access, and
ends the AHB transfer with ERROR. Start and preload never wait for a table
access, and a table access never changes the stream.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - configuration commit
     - fabric to sample
     - request and acknowledge toggles. The fabric holds the committed words
       until the acknowledge returns, and a write to a committed register waits
       while ``COMMIT_BUSY`` is set
   * - status snapshot
     - sample to fabric
     - request and acknowledge toggles. The sample side holds each snapshot
       until acknowledged, gathers events in sticky bits meanwhile, and sends
       the next snapshot as soon as the last is acknowledged
   * - table access
     - both
     - four-phase request and acknowledge with a refusal bit, held address and
       data. The fabric raises a request only while the synchronized
       acknowledge is low
   * - reset status
     - both
     - two-stage synchronizer

Every receiver loads its edge detector from its synchronizer output on its
first clock after its own reset and in every cycle in which the sender's
domain is in reset, so a toggle left standing is never taken as an event.
A fabric reset clears the committed registers and the commit request toggle,
which is an edge when the toggle stood at 1. Both take the reset from the
third ``clk_fab`` edge after its assertion, at least 40 ns later (section
Resets). The sample side sees the reset through its synchronizer within 30 ns,
one late edge included, and takes neither words nor request edges from then
on. A commit whose request edge arrived before that is captured with its
words as committed, and the edge of the cleared toggle is absorbed.
Every sender holds its toggle at 0 and cancels its transfer while it sees the
receiver's domain in reset. When the fabric sees the sample domain leave reset
(after either reset), it sends the whole configuration, and the sample side
sends a fresh snapshot when it sees the fabric domain leave reset. Events that
the sample side gathered while the fabric domain was in reset are dropped.

Every crossing path is held to 10 ns by ``set_max_delay -ignore_clock_latency``
with ``set_false_path -hold``. The qualified words (configuration, snapshot,
table address, data and read data) are stable for at least two receiving
cycles before the synchronized qualifier lets them be captured.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
   * - lanes
     - ``clk_smp``
     - from the start's gate-enable flop until the lanes stop, and while arming
   * - feed stage of section ``s``
     - ``clk_smp``
     - while pairs are in the stage, one cycle ahead of the section
   * - section ``s``
     - ``clk_smp``
     - while pairs are in the section, including the drain, and in the cycle
       that clears its states before a run
   * - impulse
     - ``clk_smp``
     - while running and draining
   * - mixer
     - ``clk_smp``
     - while pairs are in the mixer, and one more cycle that loads zero
   * - coefficient words
     - ``clk_smp``
     - while armed
   * - configuration capture
     - ``clk_smp``
     - the commit qualifier
   * - table port
     - ``clk_smp``
     - the table request qualifier
   * - fabric registers
     - ``clk_fab``
     - per register group, on write
   * - address phase, response, read data, ``irq``, status capture
     - ``clk_fab``
     - combinational qualifiers (``ahb_hsel & ahb_htrans[1] & ahb_hready``, the
       response state, the status qualifier), never a gate that idle closes

The gate cell is ``sg13g2_slgcp_1`` with ``SCE = scan_en``. Root gate enables
come straight from flops beside the gates, clocked from the ungated branch.
Ungated flops are the synchronizers, the strobe input registers, the control
state, the gate-enable flops, the reset assertion shift and the phase
accumulator with its increment. More than 90% of the flops are behind a gate.

In idle (generator stopped, clocks running, bus idle) every ``clk_smp`` root
gate is closed. Idle standard-cell power must be at most 15% of the power of
the sustained workload.

Scan
----

Full scan with ``sg13g2_sdfrbpq_1``, eight chains, each within one clock
domain: chains 0 to 5 on ``clk_smp`` and chains 6 and 7 on ``clk_fab``, with
lengths within 10% of each other in each domain. No chain crosses a domain, so
no lock-up latch is needed. Chains are stitched by location after global
placement, and none ends on a synchronizer's first stage. ``scan_out`` is tied
low in the RTL and driven by the chains after stitching.

Floorplan
---------

The core is (standard-cell area at the floorplan + macro area) / 0.54, a 1.5:1
rectangle with the long side east-west. With one section the macros take
573,558 um2:

.. list-table::
   :header-rows: 1

   * - instance
     - size (um)
     - place
     - orientation
   * - ``coef[0]``
     - 784.48 x 118.78
     - north row, centred over the shaper
     - R0
   * - ``markov``
     - 416.64 x 118.78
     - west edge, below the bus pins
     - R0
   * - ``alias``
     - 596.48 x 118.78
     - south row, west of ``envelope``
     - MX
   * - ``envelope``
     - 236.80 x 336.46
     - south row, west of ``burst[0]``
     - MX
   * - ``burst[0]``
     - 416.64 x 336.46
     - south-east corner
     - MX
   * - ``burst[1]``
     - 416.64 x 336.46
     - above ``burst[0]``, pins facing it across a 150 um channel
     - R0

At the frozen RTL the rule gives 0.4311 mm2 of standard cells at the
floorplan and 0.5736 mm2 of macros, so a core of 1668.48 x 1115.10 um
(1,860,522 um2) and a die of 1688.64 x 1137.78 um (1,921,301 um2) with its
margins. This outline is fixed.

The IHP macros have every pin on the bottom edge, so the north row is R0 and
the south row MX, pins facing the core. Halos are 40 um, and 10 um on the
facing pin edges of the burst pair. The 150 um channel holds the 64 capture
flops, the address and control flops and the ties of both burst macros. Data
moves west to east: bus and registers at the west edge, lanes and shaper in
the north half under the coefficient macros, the impulse path in the south
half over its tables, and the mixer and output registers at the east edge. The
sections' trees and state registers stand side by side in the middle of the
north half, so the cascade between sections is short, and only the shadow
words sit at the macros. The section regions keep about 15% free area for the
ECO.

The sample stream leaves on the east edge, the AHB ports and ``irq`` on the
west edge, and ``clk_smp``, ``rst_smp_n``, the strobes and the scan ports on the
south edge. ``clk_fab`` and ``rst_fab_n`` enter on the west edge with the bus.

Power grid
----------

Metal1 follow-pin rails, Metal5 horizontal straps and TopMetal1 vertical
straps, which are the block's supply pins. TopMetal2 is left to the chip.
Metal5 straps cross the Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins of every
SRAM. The static drop on each rail must stay within 3% at the power of the
sustained workload, fed from the TopMetal1 pins.

Timing budget
-------------

At the slow corner a ``clk_smp`` stage has about 8.5 ns of logic after the 0.25
ns uncertainty, the 5% derate, and the clock-to-output (0.42 ns) and setup
(0.34 ns) of ``sg13g2_sdfrbpq_1``. The section recursion and the cascade into
the next section are held to 7.0 ns of logic in the base revision, which keeps
1.5 ns for the ECO's rounding. Every other stage has at most one multiply or
one 32-bit add. Root gate enables have 2 ns from their flop to the gate.

ECO
---

After netlist freeze each section's write-back changes from truncation to
round-half-to-even at 16 bits, with saturation unchanged. The change is a
patch in ``eco/`` applied to a copy of the RTL, and the ECO is a script on the
routed base database with the clock tree, macros, pins and every flop frozen.
At most 300 cells may be added, resized or moved.

Derivative nsg_s2
-----------------

``nsg_s2`` is the base RTL built with two shaper sections and truncating
write-back. The section count comes from the define ``NSG_SECTIONS`` (default
1), which the derivative's design description sets to 2 for the RTL and the
testbench. Each section has its own feed stage and coefficient macro, so the
block has seven macros, and each section and each feed stage has its own root
clock gate. Ports, clocks, modes, port
budgets and the targets of the base stand unchanged. Every rule above holds
with the figures below, and the latencies are given in the table Strobe
latencies.

.. list-table::
   :header-rows: 1

   * - item
     - base
     - ``nsg_s2``
   * - ``SECTIONS``, ``ID[7:0]``
     - 1
     - 2
   * - shaper depth ``D``
     - 2
     - 4
   * - band steps accepted in cycles
     - ``c0 + 5`` to ``c0 + 3 + N``
     - ``c0 + 7`` to ``c0 + 5 + N``
   * - coefficient tables
     - ``coef[0]`` at 0x1000
     - ``coef[0]`` at 0x1000, ``coef[1]`` at 0x1800
   * - SRAM macros
     - 6
     - 7

Derivative rounding revision nsg_s2_eco
---------------------------------------

``nsg_s2_eco`` is ``nsg_s2`` with the write-back of the section ECO in both
sections: each section's states round half to even at 16 bits, with
saturation unchanged. Nothing else changes, so ports, registers, latencies
(12, 6 and 8 clocks) and the band-step window are those of ``nsg_s2``. The
change is made as a functional ECO on the derivative's final database, which
carries the spare cells, under the freeze of the section ECO. Its bound of 300
cells added, resized or moved counts the rounding alone.

The patch is the base's: both sums of a section take half an output LSB in
the feed-stage constant rows, and the write-back clears the LSB of an exact
tie. At two sections every section has its own feed stage, so each section
takes its own copy of the change.

.. list-table::
   :header-rows: 1

   * - part of the patch
     - cells added
     - cells removed
   * - section 0: tie test and rebuilt ``y0[0]``, ``y1[0]`` logic, rounded
       feed terms
     - 124
     - 14
   * - section 1: the same
     - 123
     - 11

The logic into each section's states must stay within 8.5 ns at the slow
corner without the derate, which is the 7.0 ns budget of the section Timing
budget with the 1.5 ns kept for this change. The routed figures are in the
run records.

Spare cells
-----------

Every level carries clusters of spare cells in its base layers, so that a
later change can be made in the metal layers alone. The spares add no
function: every input is tied, every output is open, and ``equiv`` proves
each level's netlist equal to its RTL with them in place. They are added to
the routed layouts of ``nsg`` and ``nsg_s2``, and each rounding revision is
made on its base's spare layout, so that a pair of revisions shares one spare
map.

.. list-table:: Cluster
   :header-rows: 1

   * - cell
     - count
     - cell
     - count
   * - ``sg13g2_inv_2``
     - 2
     - ``sg13g2_and2_1``
     - 1
   * - ``sg13g2_nand2_1``
     - 2
     - ``sg13g2_or2_1``
     - 1
   * - ``sg13g2_nor2_1``
     - 2
     - ``sg13g2_buf_4``
     - 1
   * - ``sg13g2_a21oi_1``
     - 1
     - ``sg13g2_sdfrbpq_1``
     - 1
   * - ``sg13g2_o21ai_1``
     - 1
     - ``sg13g2_antennanp``
     - 1
   * - ``sg13g2_mux2_1``
     - 1
     - ``sg13g2_tielo``
     - 1
   * - ``sg13g2_xor2_1``
     - 1
     - ``sg13g2_tiehi``
     - 1

A cluster has 17 cells, or 16 where it has no flop. Each spare is named
``spare_<cluster>_<type>_<n>``, with the cluster number in two digits, the
cell name without ``sg13g2_`` and a count from 0 per type, for example
``spare_07_nand2_1_1``. The prefix is distinct from the ``eco_`` cells of the
rounding revisions, and the insertion stops on a name that the netlist
already holds.

Grid
~~~~

The cluster points stand on a regular grid over the core. A point that falls
in a macro's keep-out or on a blockage moves to the middle of the nearest row
in its own grid cell, 15 um or more from the row's end and at least the
cluster radius from any blockage, and is dropped when its grid cell has no
such place. The grid is sized so that every logic cell lies within 200 um
(Manhattan) of a cluster point. The cells of a cluster go into free sites
near its point with every existing cell locked: at the base in place of fill,
at the derivative in place of decaps, which are put back wherever no spare
took their sites.

.. list-table::
   :header-rows: 1

   * - level
     - grid
     - pitch (um)
     - clusters
     - farthest logic cell (um)
   * - ``nsg``, ``nsg_eco``
     - 9 by 7
     - 185.4 by 159.3
     - 43
     - 176.1
   * - ``nsg_s2``, ``nsg_s2_eco``
     - 8 by 8
     - 226.7 by 151.2
     - 47
     - 187.0

A spare may take only free sites where the released wires leave its
connected pins reachable, since no released wire moves: no Metal1 shape over
the cell, and no Metal2 or Via1 shape within 0.36 um of a connected pin
anywhere across the row. Each cell takes the nearest such place within 75 um
(Manhattan) of its cluster point, the widest first.

Ties and flops
~~~~~~~~~~~~~~

Every gate input of a cluster, and the flop's ``D``, ``SCD``, ``SCE`` and
``RESET_B``, is on the cluster's net ``spare_<cluster>_tie_lo``, driven by its
``sg13g2_tielo``. The flop is therefore held in reset with its output at 0.
The ``sg13g2_tiehi`` is left for a change that needs a constant 1, and the
antenna cell is placed unconnected.

The flop's clock pin joins a leaf of a clock gate's tree in the domain of the
registers around the cluster, so that the timer sees a clocked register and
the gate holds it still while the block idles. The leaf is the nearest one,
within 120 um of the cluster point, that

- is driven by a tree buffer, not by the clock gate itself,
- has at most 7 sinks, so that the flop keeps it within the fanout limit of 8,
- keeps 40 ps of hold slack at its sinks before the flop joins, for the 10 ps
  kept after,
- has 0.3 ns more setup slack on the paths from and to its sinks than the
  design's worst path, so that the worst path loses nothing.

A cluster with no such leaf has no flop, and neither has one where no free
site within its radius leaves the flop's pins reachable. A leaf whose
rerouted wires broke a rule in a spare route is excluded by name in the
level's spare settings. The spare flops stay off the scan chains. The
clusters without a flop are listed in the spare stage's log and plan
(``spare_plan.tsv``).

Only the tie nets and the chosen leaves are routed, on Metal1 to Metal5.
Every other net keeps its released wires, which the route stage holds as
obstacles and checks unchanged afterwards. After extraction the stage
requires 10 ps of hold slack at every chosen leaf's sinks, and a worst setup
slack no lower than before at the base. At the derivative, whose worst path
(the sample reset's recovery at a configuration register) keeps 0.41 ns, the
new wires may take up to 15 ps of it by coupling.

Use in a metal change
~~~~~~~~~~~~~~~~~~~~~

A metal change takes a spare by cutting its inputs from the tie net and
wiring them, and its output, in Metal1 to Metal5. The ``sg13g2_buf_4`` can
drive a long new net, and the antenna cell can take an antenna violation. A
change that uses a flop must connect its ``RESET_B`` to the domain's reset and
stitch it into a scan chain of its clock domain, so that full scan holds. The
list of spares with their places, tie nets and flop clocks is part of each
level's views.

A read-only register on the AHB slave, such as a revision code, needs the
decode of one more read address and, for each bit that the register sets, an
OR term into the read data ahead of the response flops of ``u_ahb``, whose
flops hold ``ahb_hrdata`` at the west edge. Two clusters lie within 200 um of
those flops at each level (21 and 28 at the base, 23 and 29 at the
derivative), with 26 spare gates between them. A constant with more set bits
than those gates can serve must reach further clusters.
