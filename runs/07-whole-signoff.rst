Whole sign-off runs after the section changes
==============================================

Three whole runs of ``make signoff`` were made in this pass, each on a layout
rebuilt from its commit's scripts, with ``signoff`` at ``-j 8`` followed by the
project's own checks.

First-pass RTL with the routed ECO's slew and load repair (commit d622787)
---------------------------------------------------------------------------

The layout of the first pass, rebuilt with the back-end changes of commit
d622787, passed every check of the command but ``record``::

    PASS  electrical   19 of 19 items passed, 189 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  drc          3 of 3 items passed, 1067 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for nsg: run once with --record, and commit it
    SIGNOFF FAIL nsg (not signed off): 29 passed; failed: record

The record of the earlier layout had been removed ahead of the run, because
the section change that followed was going to move every figure. Setup was
+0.045 ns and hold +0.031 ns, and the own checks all passed (idle over full
power 13.0%, 95.3% of flops gated). The electrical pending row was removed,
since nothing failed under it.

Feed stage and carry-select RTL (commit bbd5e3b)
------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit bbd5e3b::

    PASS  size         2 of 2 items passed, 11 s
    PASS  slack        36 of 36 items passed
    PASS  electrical
    PASS  ir           2 of 2 items passed, 496 s
    PASS  lvs          14 of 14 items passed, 519 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS nsg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS power: idle 3.822 mW over full load 30.444 mW of standard cells is 12.6%, at most 15%
    PASS gating: 2883 of 3021 flops (95.4%) behind sg13g2_slgcp_1 in build/nsg/final.odb
    PASS outline: utilization 54.00% (target 54.0%) and aspect 1.4963 (target 1.50) on a 1668.48 x 1115.10 um core

It wrote ``runs/signoff.csv``. Setup was +0.016 ns (``u_envelope.phase_q[1]``
to the envelope table address), hold +0.030 ns at the fast corner, IR drop
2.60% on VSS and 2.52% on VDD, 37.0 mW on the workload, 31,257 logic cells and
569,816 um2 of cell area. In this layout the section loop kept +0.93 ns
against the period, which is less than the ECO's 1.5 ns (runs 06).

Loop reserve in the routed timing ECO (commit c48b564)
-------------------------------------------------------

The same RTL, rebuilt from the floorplan with the reserve also held in the
routed timing ECO, is the signed-off layout. ``make signoff`` compared the
record and passed every check::

    PASS  slack        36 of 36 items passed, 71 s
    PASS  electrical   19 of 19 items passed, 70 s
    PASS  lvs          14 of 14 items passed, 494 s
    SIGNOFF PASS nsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS power: idle 3.822 mW over full load 30.446 mW of standard cells is 12.6%, at most 15%
    PASS gating: 2883 of 3021 flops (95.4%) behind sg13g2_slgcp_1 in build/nsg/final.odb
    PASS topmetal2: no shape on TopMetal2 or TopVia2 (layers TopVia2 133, TopMetal2 134, every datatype)

Setup was +0.015 ns (the same envelope path) and hold +0.019 ns at the fast
corner, and every other figure lay within the record. Timed with sign-off's
own slow-corner parasitics, the section loop read 7.156 ns of logic with the
derate (6.815 ns without it) and +1.760 ns of slack against the period, as the
flow's extraction did. The own checks all passed, with the same figures as
the run before. ``signoff/pending`` is empty after this run.
