Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and got only the requirements and the plan. A second reading of the plan
and the requirements added the cases S1 to S4. Each row gives the failing case,
its severity, the fix now in the specification, and the bench run
(``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a two-stage synchronizer on ``rst_fab_n`` the fabric logic leaves
       reset two edges late, so a NONSEQ in the first cycle after the release
       is lost and completes OKAY.
     - high
     - Each reset is used directly in its own domain, its release timed by
       recovery and removal. The other domain sees it through a synchronizer.
     - runs ``resets_fab`` and ``resets_smp`` (an access in the first
       ``clk_fab`` cycle and a strobe in the first ``clk_smp`` cycle after each
       release), sign-off recovery and removal slack
   * - R2
     - The address-phase register behind a bus root gate misses the first
       transfer out of idle, and a status event in bus idle never reaches
       ``irq``.
     - high
     - Address phase, response, read data, ``irq`` and status capture sit on
       fine gates with combinational qualifiers.
     - ``registers.first_transfer_after_idle``,
       ``registers.irq_during_bus_idle``
   * - R3
     - One-way toggles tear configuration written 20 ns after a commit, lose
       two status events one sample clock apart, and re-arm after a sample
       reset following an odd number of commits.
     - high
     - Request and acknowledge toggles both ways, held words, ``COMMIT_BUSY``
       wait states, sticky events, edge detectors loaded from the
       synchronizer after reset.
     - ``commit.write_in_next_transfer``, ``commit.events_*`` (two events in
       consecutive sample cycles), ``commit.smp_reset_after_N_commits`` (odd and
       even)
   * - R4
     - A table write issued just after ``seq_start`` reaches the sample side
       mid-run, and a coefficient write after arming races the preload.
     - high
     - The sample domain decides every request and refuses with ERROR while
       running, in the cycle of an accepted start, and for the coefficient
       tables in every state but idle.
     - ``tables.arm_window``, ``tables.start_window`` (a write in every
       cycle position around arming and around a start)
   * - R5
     - A fabric reset clears the held address and data while the request is in
       the sample synchronizer, and an asynchronous sample reset cuts a write.
     - high
     - Held address and data have no reset, SRAM control flops reset
       synchronously, and the sample reset asserts through a shift register.
     - ``resets.smp_during_table_write_cycle_N``,
       ``resets.fab_during_table_write_cycle_N``,
       ``resets.both_during_table_write_cycle_N`` (each cycle of the transfer,
       table read back)
   * - R6
     - The envelope phase accumulator behind the impulse gate freezes in idle,
       so a start after idle is out of mains phase.
     - high
     - The accumulator and its clear run on the ungated branch.
     - ``envelope.idle_across_crossing``, ``envelope.disarmed_across_crossing``
   * - R7
     - Scanning the Markov row when the dwell ends stretches dwells by
       destination, and ``w = 0xFFFF`` or a row of zeros matches no entry.
     - high
     - Scan on entry in parallel with the dwell, entry 15 as the fallback, and
       a minimum dwell of 24 pairs.
     - ``markov.dwell_of_one_pair``, ``markov.setup`` (row of zeros),
       ``markov.uniform_all_ones`` (seeds found with the model's generator)
   * - R8
     - Band-step latency was stated as 5 + ``SECTIONS``.
     - medium
     - Every section swaps in one clock, so the latency is 6 for any section
       count.
     - ``latency.band_step``, ``latency.band_step_window_N``
   * - R9
     - Stale mixer contents and the held output register at start and stop,
       and the coefficient preload stopped by idle gating.
     - medium
     - A valid bit travels with the data, the output loads zero before its
       gate closes, and the coefficient path is clocked while armed.
     - ``latency.start`` (first and last sample, zero outside the run),
       ``latency.start_ignored_window`` (restart)
   * - R10
     - The stage budget was overstated, and the cascade path into the next
       section was not budgeted.
     - medium
     - Loop and cascade held to 7.0 ns of logic, section trees side by side,
       coefficient recoding moved into the swap.
     - placed and routed timing of the section loop (runs/06), ECO trial
       timing at placement (runs/08)
   * - R11
     - A 100 um burst channel leaves five rows for 90 flops and their buffers.
     - medium
     - A 150 um channel with 10 um halos on the facing pin edges.
     - floorplan check in CI, placed density of the channel (runs/)
   * - R12
     - The ECO estimate counted only added cells.
     - medium
     - ``SECTIONS`` is chosen with the ECO cone's added cells plus the expected
       resizes and moves.
     - trial synthesis of the ECO cone (runs/)
   * - S1
     - A sample reset during a commit leaves the acknowledge toggle realigned
       and ``COMMIT_BUSY`` stuck, which hangs the next committed write. A
       fabric reset during a status transfer stops all later status and
       interrupts.
     - high
     - A sender cancels its transfer and holds its toggle at 0 while it sees
       the other domain in reset. After the reset the fabric sends the whole
       configuration and the sample side a fresh snapshot.
     - ``resets.smp_during_commit_cycle_N``, ``resets.fab_during_status_cycle_N``
       and the other pairs of reset and transfer, ``commit.during_smp_reset``
   * - S2
     - An asynchronous assertion of ``rst_smp_n`` just before an edge changes
       SRAM addresses inside the setup window while ``A_MEN`` is high, and
       makes the synchronous-reset control flops sample a changing input.
     - high
     - The sample domain asserts its reset through a three-stage shift: the
       SRAM enables fall at the second edge and every other flop is reset one
       clock later. The release stays direct.
     - ``resets.smp_during_table_write_cycle_N`` and
       ``resets.smp_mid_traffic_N`` (reset asserted in each cycle of a table
       write and while the tables are read, tables read back), sign-off
       recovery and removal of the internal reset
   * - S3
     - The truncating netlist keeps only the carry of the 12 dropped fraction
       bits. Round-half-to-even needs their sum bits, a zero test and an
       incrementer, about 70 cells a state, which may exceed 300 cells with
       resizes, and a fresh synthesis of the cone does not show it.
     - medium
     - The ECO is tried as a patch on the mapped base netlist before RTL
       freeze, and the rounding is folded into the carry-propagate adder where
       that is smaller.
     - ECO trial on the mapped netlist (runs/08: 126 cells added, 10 removed,
       proved equivalent to the ECO RTL)
   * - S4
     - A sequencer that pulses ``seq_mains_zc`` at both zero crossings clears
       the phase at entry 512, so half of the envelope is never played.
     - medium
     - The specification requires one pulse per mains cycle at the rising
       crossing (integration notes).
     - ``envelope.whole_cycle`` (a 32-cycle mains period plays entries 0 to
       992 bit-exact, the second half distinct from the first)

One-section change
------------------

The change to one section with an input register in front was reviewed in the
same way, against the requirements, the plan and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The size figures mixed a count with buffers and one without, and came
       from an older netlist.
     - low
     - The specification quotes the synthesis of one section with the current
       RTL, counted as the rule says.
     - trial synthesis (runs/)
   * - C2
     - The ECO figures came from the write-back synthesized alone, with no
       resizes or moves, and a fresh synthesis cannot show a patch's cost.
     - low
     - The figures say what they leave out, and the ECO is tried as a patch on
       the mapped base netlist before RTL freeze.
     - ECO trial on the mapped netlist (runs/08); legalization moves are
       counted only by the ECO revision's own run
   * - C3
     - Biasing by half an LSB and clearing the low bit on every exact tie gives
       32766 for an accumulator of 32767.5, where round-half-to-even
       saturates to 32767.
     - low
     - The low bit is cleared only on a tie whose rounded value is in range.
     - ECO bench case ``lanes.write_back_ties`` (32767.5 and 40000.5 give
       32767) and the ECO equivalence proof (runs/08)
   * - C4
     - The input register loads pair 0 one edge before the section's first
       edge, so under the section's gate it would take a stale input.
     - low
     - The register has its own gate, opened one cycle ahead of the section,
       and the specification lists it.
     - ``latency.start`` and ``workload.full_load`` (first pair of every run,
       bit-exact)
   * - C5
     - A band step in cycle ``c0 + 3`` was accepted and changed pair 0 with a
       latency of 7, and one in ``c0 + 4`` moved pair 0 off ``BAND.FIRST``.
       The fault predates the change.
     - medium
     - Band steps are accepted only in cycles ``c0 + 3 + D`` to
       ``c0 + 1 + D + N``, and the end of a run fetches ``BAND.FIRST`` after the
       last accepted swap.
     - ``latency.band_step_window_N`` (the first and last accepted cycles and
       the cycles just outside them)
   * - C6
     - The impulse pipeline was not stated, and the reading in which the alias
       address is registered from the visible uniform is one cycle late.
     - low
     - The specification states the impulse pipeline cycle by cycle.
     - ``workload.full_load`` (bit-exact impulse pair)

Feed-stage change
-----------------

The feed stage of a single section (specification, section Spectrum shaper)
and the clearing of the states before a run were reviewed in the same way,
against the requirements, the plan, the specification and the changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With two or three sections there is no feed stage, and the regrouped
       tree put the input rows through five levels of 4:2 compressors and a
       3:2 before the write-back, where the cascade path had three.
     - medium
     - Without the feed stage the section keeps the earlier grouping, in
       which the input rows join after the state rows are compressed.
     - bench at two sections on a copy of the RTL (15 of 15 runs pass); no
       timing run at two or three sections
   * - F2
     - The clearing cycle wins over the write-back, so a run whose first pair
       followed the last pair of the run before by one cycle would lose that
       pair. The controller keeps runs at least 8 cycles apart (7 cycles of
       drain and a start only in the ready state), so this cannot happen.
     - low
     - None in the RTL. The specification states the drain, and a change to
       the controller must keep one idle cycle between runs.
     - ``latency.start_ignored_window`` (restart in the first cycle after the
       window, bit-exact)
   * - F3
     - Comments and the review table still described an input register, and
       the size figure of the specification predates the change (the feed
       stage holds 80 flops where the input register held 32).
     - low
     - The text names the feed stage, and the size figure comes from the
       synthesis of the changed RTL.
     - trial synthesis and placement of the changed RTL (runs/)
   * - F4
     - In the cycle of a swap the feed stage reads the shadow word through
       the Booth recoding, the load multiplexer, the input shift and three
       compressor levels, so the path from the shadow register is longer
       than before.
     - low
     - Timed with the rest of the stage.
     - placed and routed timing of the changed RTL (runs/)

ECO revision
------------

The first landing of the base revision was read again ahead of the ECO, for
what the patch on the routed database could break and for what the earlier
records left to reasoning.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The base keeps +0.015 ns of setup (``u_envelope.phase_q`` to the
       envelope address) and +0.019 ns of hold. Incremental placement and
       routing of the patch move neighbours' wires and can cost either.
     - medium
     - The whole ECO level is timed after routing, in both modes, and any
       miss is repaired by sizing or buffering inside the 300-cell bound,
       never in the frozen parts.
     - sign-off of ``nsg_eco`` (runs 09): setup +0.015 ns, hold +0.020 ns
       in func and +0.032 ns in shift, with nothing to repair
   * - E2
     - The trial counted added cells only, and left out the cells that
       legalization moves and any resize.
     - medium
     - The bound is a goal of the ECO's sign-off on its own figures
       (``eco_cells_changed``, the sum of cells added, resized and moved),
       and unchanged cells are locked during legalization.
     - sign-off of ``nsg_eco`` (runs 09): 126 added, 0 resized, 0 moved
   * - E3
     - The patch's sweep removed every logic cell without loads, including
       the buffer of the unread input ``ahb_htrans[0]``, which the patch did
       not touch.
     - low
     - The sweep keeps cells that had no loads before the patch.
     - frozen placement of ``nsg_eco``: only the nine cells that the patch
       frees are removed, each named with its reason
   * - E4
     - Four mutants survived on reasoning alone: ``u_burst.ram_rst_n``
       stuck at 1, ``u_cdc.config_arm`` never reset, the enable of
       ``u_cdc.u_wdata_gate`` inverted, and ``u_shaper.table_access`` stuck
       at 1 in the read-select register. Zero-delay simulation does not show
       the hazard of row S2, so the first left no trace at the ports.
     - medium
     - A checker bound to every SRAM macro requires ``A_MEN`` low from the
       edge after which the sample reset clears the table flops, in an extra
       run of the bench. The bus master of the bench drives new write data
       as soon as ``rst_fab_n`` is asserted, as a master in reset may. The
       other two change no value at the ports or registers: ``config_arm``
       is read only together with ``config_update``, which loads it, and the
       read select is read only three cycles after the access that loads it.
     - extra run ``resets_smp`` seed 4 with ``tb/nsg_sram_guard.sv`` and
       ``resets.smp_during_reads_cycle_N`` (first), ``resets_fab`` seed 2,
       ``resets.fab_during_table_write_cycle_5`` (third); the second and
       fourth survive the bench, which tried
       ``commit.smp_reset_after_N_commits``, ``commit.during_smp_reset``,
       ``tables.mixed_reads`` and a coefficient read as the first access
       after each sample reset. ``make mutant-proofs`` proves both equivalent
       at the ports at both section counts, with every reset held for its
       specified minimum length (runs/21)

Hand-off
--------

The views of both revisions were read as a chip integrator would read them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The SDC files in the views were the repository's constraints, which
       source a file of the sign-off installation for their port budgets, so
       a chip integrator could not read them.
     - high
     - One hand-off SDC for each mode and corner, with every budget as a
       plain number referred to the clock arrival at the port registers
       (integration notes, section Port timing).
     - ``make check-handoff-sdc`` at both levels: read in a fresh OpenSTA
       session with no warning, every port slack within 10 ps of the routed
       block (runs 10); it fails on a port delay moved by 50 ps and on
       missing files (``make check-views-cases``)
   * - H2
     - The README's picture showed mostly routing, so neither the units nor
       the roles of the macros could be read from it.
     - low
     - ``make image`` draws the placed cells coloured by unit, found from
       the named cells that each logic cell feeds, and names each macro by
       its role.
     - ``doc/nsg_layout.png``, written by ``make image`` from the base layout
   * - H3
     - The Liberty views, written by ``write_timing_model``, gave up to
       105.6 ps more setup slack at the ports than the routed block when read
       back at their corners, which is more than the block's smallest slack,
       so a failing port path at the chip could pass on them. The command
       leaves out the derates, has no clock transition axis, and keeps the
       constraints' output load under its own table loads.
     - high
     - The views are written from OpenSTA measurements on the routed block
       at the kit's table points, with the derates in the checks and each
       clock pin driven by the kit's buffers (integration notes, section
       Timing model).
     - ``make check-timing-model`` at both levels, every port within 2 ps
       (release run, runs 11); it fails on a fast view that holds the slow
       corner's values (``make check-views-cases``)

Derivative nsg_s2
-----------------

The plan's section on the two-section derivative was reviewed before its
RTL was written, on the released design and its records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - At two sections the released RTL has no feed stage, so the input
       shift and the ``a1*p0`` rows sit in the recursion again, the
       structure that missed the loop by 0.793 ns at global placement in the
       base's first pass.
     - high
     - Every section has its own feed stage and root gate. The shaper is four
       cycles deep, the start latency is 12 and the band-step and mains
       latencies stay 6 and 8 (specification, section Derivative nsg_s2). The
       generate condition leaves the one-section netlist as it was.
     - first synthesis (runs/12); placement with the loop report (runs/13);
       bench ``test=latency`` against the model at two sections; the base's
       synthesized netlist equal byte for byte to release 1.0's, and the
       clean rebuilds of both released levels (runs/16, runs/17)
   * - D2
     - The loop reserve and report timed only state to state. The path from
       the lanes into section 0 ends in the ECO's cone but was bounded only by
       the period.
     - high
     - In the derivative every path into the states' D pins, whatever its
       start point, is held to the reserve by the flow, and the worst path
       into each section's states is reported by start point (states, feed
       stage, active coefficients, other) at every stage from placement on.
     - loop report at every stage (runs/13, runs/14, runs/17): after routing
       every start point stays within 6.83 ns of logic
   * - D3
     - The derivative edits files that the released levels share: the bench
       fixed ``SECTIONS = 1``, ``nsg.sv`` fixed the parameter, the bench line
       is context of the ECO's bench patch, and the settings and the shared
       sign-off part feed the released levels.
     - high
     - ``NSG_SECTIONS`` with default 1 in ``nsg.sv`` and the bench, set to 2 by
       the derivative's design description and flow configuration; the ECO's
       bench patch regenerated; derivative settings in ``flow/nsg_s2``;
       each level's sign-off configuration includes its own limits.
     - the release 1.1 attempt and release 1.1, both from an empty build
       folder: the base's and the ECO's final DEFs equal release 1.0's and
       ``make eco`` passed (runs/16, runs/17)
   * - D4
     - CI left out the derivative's coverage, mutants and early sign-off.
     - medium
     - The derivative's function checks, its flow through global placement
       with the floorplan check, and its early sign-off on the synthesized
       netlist join CI, with the three levels side by side.
     - CI on a clean clone, 16.7 minutes with the three levels side by side
       (runs/15)
   * - D5
     - The derivative's rounding revision has no measured budget: four states
       at the base's 126 cells a section leave little of the 300 for resizes
       and moves.
     - medium
     - The derivative ships truncating. The rounding patch is computed on its
       routed netlist with the ECO tooling and timed without a layout.
     - ``make rounding-trial LEVEL=nsg_s2`` (runs/15): 242 cells added and
       21 removed, loops with the patch at most 7.95 ns

Reading of release 1.0
----------------------

Release 1.0 was read again for what its runs and records leave unexercised.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The eleven main bench runs all drew a fabric clock offset of 0 ns, so
       the crossings were exercised at one alignment only.
     - medium
     - Every run draws the fabric clock's phase from its seed, and a run
       without ``+seed`` gets a fixed seed from its test name, so each run
       repeats and the runs together meet eleven phases from 0.84 to
       13.24 ns.
     - every bench run at both section counts; no run failed with the new
       phases
   * - F2
     - The release 1.0 record said that the release ran on a clean checkout of
       its commit, while its flow stages had been built at an earlier commit
       and only the views at the release commit.
     - low
     - The record says how it was run. Release 1.1 is built from an empty
       build folder on the release commit itself.
     - runs/11, and release 1.1 built from an empty build folder on its own
       commit (runs/17)
   * - F3
     - The layout has no decap cells, because the fill list leaves them out to
       keep the rules clean, so about 55,000 filler sites give no decoupling.
     - low
     - The derivative places the kit's decap cells before detailed routing,
       takes them out beside the gates of nets that need an antenna diode, and
       keeps them through the timing ECO. The released levels stay as they
       are.
     - sign-off of ``nsg_s2`` with 46,283 decaps (539,408 um2): DRC, LVS and
       antenna clean, idle ratio 11.8%, IR drop 0.20% (runs/14)

Band-step window probe
----------------------

After release 1.1 the band-step window and the surviving mutants were probed
with new bench cases, each checked against the model in every output sample
and every register that the model predicts (runs/18).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The RTL takes a band step in cycle ``c0 + 2 + D + N``, one cycle after
       the window of C5. No output sample changes, but ``STATUS.BAND`` shows
       one band further, and ``EVENTS.OVERRUN`` is set when a step in
       ``c0 + 1 + D + N`` came before it. The case of C5 strobed in that
       cycle but compared only the samples.
     - low
     - The acceptance term also reads the window register one stage earlier
       (``band_window_q[DEPTH]``). Release 1.2 makes the change in the RTL
       and as a functional ECO on each level's released layout (section
       Band-step window change below).
     - ``test=band_window`` on the RTL and on both netlists at every level,
       in the release 1.2 sign-off run (runs/23)
   * - G2
     - For a run that a disarm ends, the model took band steps after the
       disarm up to ``c0 + 1 + D + N`` when it knew the run's length in
       advance. The specification ignores every step after the disarm.
     - low
     - The model closes the window with the disarm, at ``c0 + N + 1``.
     - ``band_window.disarm_*``, which pass
   * - G3
     - Section 1's stage gate enable stuck at 1 survived at ``nsg_s2``. It
       only costs power, so no output shows it.
     - low
     - A checker bound to every clock gate cell fails when a shaper stage
       gate passes an edge after more quiet cycles than the start latency.
       It runs in the reset-guard bench, since a bind needs its own bench.
     - the reset-guard extra bench at every level

Band-step window change
-----------------------

The plan for release 1.2 makes the fix of G1 as a functional ECO on the
routed database of each level, since the layouts are closed and released.
Its review found the faults below before any database was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The patch tooling ran with the rounding ECO's section scope, so it
       would stop with ``u_ctrl`` and ``u_shaper`` registers still differing.
       It refused ``u_ctrl.coef_enable``, which resets to 1 and is kept
       inverted, its proof compared register D pins only and not the enables
       of the clock gates, and at ``nsg_s2`` no section define was passed.
     - high
     - The patch is computed and proved over the whole design with the
       level's defines. The proof also covers every clock gate's enable, and
       a register kept inverted is rebuilt through an inverter. Sign-off
       ``equiv`` and the gate-level ``test=band_window`` run on the placed,
       patched netlist before the incremental route.
     - the change's stage log: 3,021 registers and 67 gate enables proved at
       ``nsg``, 3,399 and 72 at ``nsg_s2``, then ``equiv`` and ``gatesim``
       on the placed netlist (runs/19); ``make window-proof-case`` refutes a
       swapped gate enable. The change needed no register rebuilt, so the
       inverted rebuild was not exercised.
   * - W2
     - The window change and the rounding ECO both named their cells
       ``eco_cell_N`` and nets ``eco_net_N``, so the rounding patch on the
       changed base would take the window gate's name and leave its net
       undriven.
     - high
     - Each change has its own prefix (``window_`` and ``eco_``), and the
       patch refuses a name that the netlist already holds, as does the
       database edit.
     - ``make eco-name-case`` (the rounding patch with the window prefix is
       refused), and ``make eco`` on the changed base (runs/20)
   * - W3
     - The kit declares its decaps as spacers, so the ECO stages' filler
       removal would take all 46,284 decaps of ``nsg_s2`` and a filler-only
       refill would leave none, which the frozen check does not see.
     - high
     - The stages note the decaps, put back before detailed routing every
       one whose sites no new cell takes, and name the displaced ones. An own
       check compares the final decaps with the released layout's.
     - ``check-decaps`` in the own checks of every level, and its case on a
       layout without decaps in ``make check-cases LEVEL=nsg_s2`` (runs/19)
   * - W4
     - A copy of the released RTL made inside the same make is read as
       missing, because make fixes file lists and stage hashes when it parses
       the Makefile, which gives an empty synthesis in a clean checkout. A
       reverse patch among the ECO patches would also undo the change in the
       rounding tree.
     - medium
     - The copy is written in an outer make step and every goal runs in a
       sub-make that reads it. The reverse patch lies in ``flow/released``,
       apart from the patches of ``eco/``.
     - ``.ci/run`` on a fresh clone (runs/22), and the rounding tree, which
       differs from ``rtl/`` only in the section's write-back
   * - W5
     - Nothing committed pinned the released layouts. After a tool update the
       rebuilt start of the ECO could differ from what the chip received,
       with every check still passing, and the derivative's DEF of release
       1.1 had never been compared with anything.
     - medium
     - SHA-256 digests of each level's release 1.1 final DEF, with the tool
       versions, are committed. The change's stage stops when the rebuilt DEF
       differs.
     - the digest line of each level's stage log (runs/19), and the case of
       a DEF with one cell moved in ``make check-cases``


Derivative rounding revision
----------------------------

The plan for release 1.3 makes the rounding ECO at two sections as a
functional ECO on the derivative's release 1.2 routed database. Its review
found the faults below before any database was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The shared incremental route repairs antennas with every decap in
       place and stops on any antenna left. The derivative's own route had
       to take out 55 decaps beside 17 gates before its diodes fitted, and
       the rounding reroutes about twice the base ECO's nets in the densest
       part of the core. The base ECO's repair stage also removes the
       fillers without keeping the decaps, so it would drop all 46,283.
     - high
     - The rounding revision has its own route and repair stages. The
       incremental route takes out the decaps beside the gates of a net that
       fails the antenna check before each diode repair and names them as
       displaced. Any diode counts as an added cell. Every stage that removes
       fillers records the decaps and puts back those whose sites no new cell
       takes.
     - the route and repair logs of ``nsg_s2_eco`` with their antenna and
       decap counts, and ``check-decaps`` at ``nsg_s2_eco`` (runs/24)
   * - R2
     - A release run compares every figure with ``runs/signoff.csv`` and
       refuses to write it. That file had no ``nsg_s2_eco`` rows, so the
       release run could not pass at the new level.
     - medium
     - A recording run of ``nsg_s2_eco`` without the release bars, on the
       release sources, whose rows land before the release commit.
     - ``record`` passing at ``nsg_s2_eco`` in the release run
   * - R3
     - The digest check takes every line whose first field is the level.
       Release 1.2 digests added to the release 1.1 file would give
       ``nsg_eco`` two lines, so its check would always fail, and the file
       is an input of the window stages' hashes, so editing it would rerun
       both levels' patches.
     - medium
     - The release 1.2 digests stand in a file of their own, keyed by build
       folder (``nsg_window``, ``nsg_eco``, ``nsg_s2_window``), which no
       window stage reads.
     - the digest lines of the release run and of the rounding patch stage,
       and the case of a changed derivative DEF against the release 1.2
       file in ``make s2-check-cases``
   * - R4
     - The base's tie cases load section 0 only and leave section 1 with
       zero coefficients, whose sums are never a tie, so section 1's round
       half to even went untested at two sections.
     - medium
     - ``lanes.write_back_ties_section1`` in the ECO's bench patch passes
       section 0's samples through and gives section 1 a coefficient that
       makes both of its sums exact ties, up, down and at the rails. It is
       skipped below two sections. ``nsg_eco``'s function checks are judged
       again with the changed bench, and its DEF stays equal to its digest.
     - the new case on the RTL and both netlists at ``nsg_s2_eco``, and
       ``make tie-mutant-case``, in which a mutant that rounds section 1's
       ties half up is caught by the new case alone

Spare cells
-----------

The plan for release 1.4 puts clusters of spare cells into the base layers of
all four levels. Its review found the faults below before any database was
changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The rounding revisions were made on the release 1.2 databases. A
       spare-equipped base under them would make sign-off's ``frozen`` count
       every spare as an added cell of the rounding ECO, 726 at the base
       against the bound of 300.
     - high
     - Each rounding revision is made again on its base's spare database,
       which is its ``[frozen]`` start, so that ``eco_cells_changed`` counts
       the rounding alone. Both revisions of a pair carry one spare map.
     - ``goals`` and ``frozen`` at ``nsg_eco`` and ``nsg_s2_eco``, and
       ``check-spares`` at both (runs/30, runs/31)
   * - P2
     - A flop's clock pin added to a leaf that already has 8 sinks breaks
       the fanout limit of the SDC and Liberty. One added to a leaf driven
       straight by a clock gate loads the gate's output, whose slew and
       insertion delay reach every branch below it. Added load on a leaf
       delays its sinks' clock and takes hold slack from paths into them.
     - high
     - A flop joins only a leaf of at most 7 sinks that a tree buffer
       drives, with 40 ps of hold slack at its sinks and 0.3 ns of setup
       slack over the design's worst path through them. Hold of 10 ps and
       the worst setup slack are checked again after extraction, and each
       leaf's fanout, slew and insertion delay are recorded before and
       after.
     - the leaf table of each spare stage and ``slack``, ``clocks`` and
       ``electrical`` at every level (runs/27, runs/28)
   * - P3
     - The next release adds a register to ``rtl/``. The window, spare and
       rounding stages read the design's RTL from ``rtl/``, so that change
       would rerun every one of them and change their layouts.
     - medium
     - The change stages read the design's RTL through ``STAGE_RTL_ROOT``,
       which is the checkout today and can name a copy of this release's
       RTL, made like the release 1.1 copy, once ``rtl/`` moves on.
     - equal stage hashes with ``STAGE_RTL_ROOT`` at its default; the copy
       itself is made by the next release
   * - P4
     - Two builds of ``nsg_s2_eco`` from equal start DEFs routed one net
       differently, because each stage read a database whose wire numbering
       followed the router's threads.
     - high
     - Every spare and rounding stage reads the DEF of the stage before it
       into a fresh database at eight threads, with the global-route guides
       written beside that DEF. The window stages keep their
       database start, since read from the DEF they no longer give the
       release 1.2 layout, and their DEF is held to its digest.
     - runs/26, and two builds from an empty build folder (the release run
       and a second clean build) equal DEF for DEF at the four levels
       (runs/31)
   * - P5
     - A plain flop as the spare register would leave any metal change that
       uses it with an unscannable flop, and full scan would be lost.
     - medium
     - The spare flop is ``sg13g2_sdfrbpq_1``, the chains' own scan flop. It
       stays off the chains until a change uses it, and ``check-scan`` names
       the spare flops as the only flops outside a chain.
     - ``check-scan`` at every level, and its case with a logic flop taken
       off a chain (``make check-cases``)

Crossing and run-control mends
------------------------------

Three faults were found at the ports of all four levels after release 1.4.
Their mends change the commit crossing and the run control, and every level
is laid out again from ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X1
     - A fabric reset 20 to 50 ns after a ``COMMIT`` during a run clears the
       committed registers while the sample side, which sees the reset only
       two or three edges later, captures them. The run stops and the pairs in
       the pipeline leave as ``0 0`` with ``dac_valid = 1``. With the request
       toggle at 1, the reset's clear of it is a request edge that can reach
       the capture one edge before the reset does, and the reset words are
       applied with no commit open.
     - high
     - The committed registers, the request toggle and the fabric's
       synchronizer of the sample reset take the fabric reset from the third
       ``clk_fab`` edge of its assertion (40 ns or more), while the sample side
       sees it within 30 ns and takes nothing after that.
     - ``commit_fab_reset.*`` in the commit run (the reset swept from 2.5 to
       60 ns after the commit) and ``make cdc-order-test`` (the crossing in a
       four-state run with the reset's synchronizer one edge late), both
       failing on the RTL before the mend (runs/32)
   * - X2
     - A commit that changes ``BAND.FIRST`` after the preload and before the
       next start leaves the old preload: pair 0 uses the old first band, and
       the band steps walk up from it, through 255 and 0, to the new range.
     - medium
     - Such a commit preloads the new ``BAND.FIRST`` as arming does, and a
       start strobe from 3 cycles after it uses the new band.
     - ``commit_band.*`` in the commit run, with the commit behind the arm,
       in state ready and around the end of a run, failing on the RTL before
       the mend (runs/32)
   * - X3
     - A ``LENGTH`` committed during a run below the pairs already stepped is
       never matched, so the run goes on until a disarm.
     - high
     - A run keeps the ``LENGTH`` of its start.
     - ``commit_length.*`` in the commit run, failing on the RTL before the
       mend (runs/32)
   * - X4
     - Launch registers without reset as the mend of X1 add 421 flops. At the
       outline fixed at RTL freeze the base then starts at 55.4% utilization
       against the specified 54%, and a floorplan that sizes the core from the
       rule exceeds the locked die area.
     - medium
     - The mend of X1 is made on the reset, at the cost of three flops, and
       the base's settings hold the frozen core as the derivative's do.
     - ``check-outline``: 54.11% at the base, 53.90% at the derivative
       (runs/32)
