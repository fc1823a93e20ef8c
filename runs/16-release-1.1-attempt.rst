Release 1.1 attempt
===================

Release 1.1 was not reached. The run below, on commit 42f6206 from an empty
build folder, built all three levels, and the base and the ECO revision
passed every check but the record comparison of four bench figures. The
derivative failed hold by 0.025 ns and could not be judged with the release
bars. Release 1.0 (commit 654718d) stays the signed-off release of ``nsg``
and ``nsg_eco``.

How the run was made
--------------------

A new clone of the repository at commit 42f6206, with ``build/`` linked to an
empty folder, ran::

    make signoff SIGNOFF_FLAGS=--release RECORD_LEVELS=nsg_s2

It built the base with its ECO revision and the derivative side by side from
nothing, started each level's sign-off run as soon as its layout was built,
and then ran the own checks and the view checks of each level. Two earlier
release runs were stopped before sign-off: on commit 77167c3 the new fanout
split refused, on the base, two nets over the fanout limit behind an inverter
(a test of the script on a copy of the base's routed database showed it), and
on commit 8a07848 the derivative's timing ECO laid fillers over its decaps
(runs/14).

Base and ECO revision
---------------------

The final DEFs of both levels are the same byte for byte as those of release
1.0 (``cmp`` against the release 1.0 build), so no stage of the released
levels saw a changed input, and ``make eco`` passed::

    PASS  slack        36 of 36 items passed, 294 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  ir           2 of 2 items passed, 726 s
    PASS  lvs          14 of 14 items passed, 758 s
    PASS  mutants      2 of 2 items passed, 764 s
    FAIL  record       19 of 23 items passed, 0 s
            fail bench_idle_end_ns: 1.1069e+05, recorded as 1.2031e+05 (within 2.41e+03)
            fail bench_idle_start_ns: 1.0767e+05, recorded as 1.1729e+05 (within 2.35e+03)
            fail bench_load_end_ns: 1.2236e+05, recorded as 1.32e+05 (within 2.64e+03)
            fail bench_load_start_ns: 1.1136e+05, recorded as 1.21e+05 (within 2.42e+03)
    SIGNOFF FAIL nsg (not signed off): 29 passed; failed: record; ...
    SIGNOFF FAIL nsg_eco (not signed off): 30 passed; failed: record; ...

The four figures are the times at which the bench's workload run opens and
closes its idle and full-load windows. The bench now draws each run's random
stream from a seed of its own (design review row F1), so the workload's table
loads take another 9.6 us and every window starts that much earlier. No
figure of the layout moved. They were renewed in ``runs/signoff.csv`` by a
``signoff run ... --only bench,record --record`` at each level after the
run, so the next release run compares against them. Every own check and view
check passed at both levels (power ratio 12.6%, gated flops 95.4%, latencies
10, 6 and 8, outline 54.00% at 1.4963, hand-off SDC within 0.1 ps).

Derivative
----------

``signoff run`` refused the derivative's run with the release bars, since
``RECORD_LEVELS`` asked it to record at the same time::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The derivative was then judged on the same build without ``--release``,
recording its first row (runs/14). It passed every check but ``slack``, which
found hold at -0.025 ns on one scan path of section 1's feed stage at the fast
corner in both modes::

    FAIL  slack        34 of 36 items passed, 357 s
    PASS  drc          3 of 3 items passed, 1565 s
    SIGNOFF FAIL nsg_s2 (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every own check and view check passed on its final netlist (scan, four-state
run, idle ratio 11.8%, gated flops 95.8%, outline 53.99% at 1.4996, no
TopMetal2, hand-off SDC within 0.1 ps, Liberty views within 2.3 ps). The
latency check failed in ``make signoff`` for want of the refused run's report
and passed on the recording run's (12, 6 and 8 clocks). The miss, its cause and
the fix are in runs/14, and the two items stand in ``signoff/pending``.

What release 1.1 still needs
----------------------------

A run of ``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder
on a commit that holds the balanced clock split (c7639b6 or later) and the
renewed record rows of all three levels. It takes about 2.5 hours on this
machine: 80 minutes for the derivative's build, which bounds the base's and
the ECO's, and 40 minutes for its sign-off run.
