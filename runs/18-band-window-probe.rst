Band-step window probe
======================

After release 1.1 we probed the band-step acceptance window, which a reading of
the control RTL suggested was one cycle longer than the specification's, and
looked again at the surviving mutants. The probe found a real deviation at
every level. Its bench run stays in and fails, and the RTL is unchanged.

Band-step window
----------------

The new bench run ``test=band_window`` loads the tables of ``test=latency``
and band 2, and plays runs of ``N = 5`` pairs over bands 0 to 2 with one band
step at each edge of the window. Each run is repeated after a restart in the
first cycle that accepts it, and then ``STATUS``, ``EVENTS`` and
``RUN_COUNT`` are read. Every output sample is compared with the model, as in
every run. Runs that a disarm ends (``LENGTH = 0``) follow, with steps around
the disarm.

.. list-table::
   :header-rows: 1

   * - band step in cycle
     - RTL, both section counts
     - against the specification
   * - ``c0 + 2 + D``
     - ignored
     - as specified
   * - ``c0 + 3 + D``
     - taken
     - as specified
   * - ``c0 + 1 + D + N``
     - taken
     - as specified
   * - ``c0 + 2 + D + N``
     - taken, no sample changes, ``STATUS.BAND`` one band further
     - fails
   * - ``c0 + 2 + D + N`` after a step in ``c0 + 1 + D + N``
     - taken, ``STATUS.BAND`` two bands further, ``EVENTS.OVERRUN`` set
     - fails
   * - ``c0 + 3 + D + N``
     - ignored
     - as specified
   * - after a disarm
     - ignored from ``c0 + N + 1`` on
     - as specified

The bench prints, at both section counts::

    CHECK FAILED [band_window.edge_11] at 39545.3 ns: STATUS reads 0x00000106, expected 0x00000006 after runs of 5 pairs with band steps 11 cycles after the start
    CHECK FAILED [band_window.end_pair] at 45105.3 ns: STATUS reads 0x00000206, expected 0x00000106 after runs of 5 pairs with band steps 10 and 11 cycles after the start
    CHECK FAILED [band_window.end_pair] at 45565.3 ns: EVENTS reads 0x03, expected 0x01 in bits 0x1f after the band-step window runs
    BENCH FAIL (3 failed checks, last case band_window.disarm_22_of_16)

(``D = 4`` here, and ``c0 + 9`` at one section.) The restart right after a
late step still begins with ``BAND.FIRST``, because the end-of-run fetch of
``BAND.FIRST`` comes after the late step's fetch. The cause is the acceptance
term: the window register ``band_window_q[DEPTH + 1]`` follows the lanes'
stepping by ``D + 2`` cycles, so it is high for ``N`` cycles, one more than
the ``N - 1`` pairs that a step can change.
ANDing it with ``band_window_q[DEPTH]`` would end the window at
``c0 + 1 + D + N``. That changes the released netlists, so it is not made. On a scratch copy of
the repository with that one term added to ``rtl/nsg_ctrl.sv``, all twelve
bench runs passed at both section counts (``signoff run ... --only
design,bench``), so the new run tells the two apart.
The case of design review row C5 had strobed in that cycle with ``N = 40``,
but it compared only the samples.

The model had its own fault in the disarm case. When it knew a disarm-ended
run's length before the band steps came, it still took steps up to
``c0 + 1 + D + N``, while the specification ignores every step after the
disarm. It now closes the window with the disarm, and the disarm cases pass.

The first version of the run read band 2 and envelope entries far from a mains
crossing, which no case had written. The RTL run passed, but from the random
starts of the gate-level runs 83 checks failed on the samples. The RTL bench
rerun with Verilator's random initial values gave sample mismatches in the
same cases. With band 2 loaded and every run started soon after a mains crossing,
only the three checks above fail, from every start, at both section counts.

Surviving mutants
-----------------

- Section 1's stage gate enable stuck at 1 (``u_shaper.busy[3]``, survivor 10
  of the release 1.1 run at ``nsg_s2``) only costs power. The main bench may
  not reach inside the design, so a checker, ``tb/nsg_gate_guard.sv``, is
  bound to every clock gate cell in the reset-guard bench. It fails when a
  feed-stage or section gate of the shaper passes an edge after more quiet
  cycles than the start latency.
- ``u_cdc.config_arm`` never reset and ``u_shaper.table_access`` stuck at 1
  stay. Reading the RTL again gives the arguments of design review row E4:
  control reads ``config_arm`` only with ``config_update``, which is loaded
  under the same enable and on the same edge, and the read select reaches the
  outputs only through a register loaded three cycles after the access that
  loads it. No proof was run.

Coverage and mutants
--------------------

Sign-off judges neither coverage nor mutants while a bench run fails. To
measure them, a copy of each design description without ``test=band_window``
was run under another name (``signoff run ... --only coverage,mutants``), with
the guard benches included:

.. list-table::
   :header-rows: 1

   * - level
     - lines, branches
     - mutants, all
     - mutants, control
   * - ``nsg``
     - 99.4%, 97.5%
     - 29 of 30 (96.7%), own bench 93.3%
     - 19 of 20 (95.0%)
   * - ``nsg_s2``
     - 99.4%, 97.5%
     - 29 of 30 (96.7%), own bench 90.0%
     - 19 of 20 (95.0%), own bench 90.0%
   * - ``nsg``, release 1.1 run
     - 99.4%, 97.5%
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
   * - ``nsg_s2``, release 1.1 run
     - 99.4%, 97.5%
     - 27 of 30 (90.0%)
     - 19 of 20 (95.0%)

The gate guard catches section 1's gate mutant at ``nsg_s2``. At the base,
``config_arm`` is the one survivor of the draw. The ECO revision was not
measured this way.

CI
--

``.ci/run`` on a clean clone of commit 2819691, with an empty home folder,
passed in 12.1 minutes (724 s for ``make ci``). Each level's function checks
read::

    SIGNOFF PARTIAL nsg (not signed off): 2 passed; open: bench, coverage, mutants; ...

Coverage and mutants stop as soon as they find the failing run, so this time
is not comparable with the 12.3 minutes of runs/15, in which both were
judged.

Whole sign-off with the new run
-------------------------------

``make signoff`` on commit 2819691, in the clone that built release 1.1, reused
every layout (only the ECO's patched copy was made again, since its bench
patch changed) and took 41.5 minutes::

    SIGNOFF OPEN nsg (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN nsg_eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN nsg_s2 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults

Nothing failed outside the four pending rows, the record comparison passed at
every level, and every own check and view check passed at all three levels.

What stays open
---------------

- ``test=band_window`` fails at every level, and ``signoff/pending`` lists it
  with coverage and mutants, which sign-off can't judge while it fails, and
  with its gate-level runs. CI therefore reads SIGNOFF PARTIAL with these
  items open, and a release needs the RTL fix.
- The guard benches do not count at a release, so there the derivative's
  figure stays 90.0%.
