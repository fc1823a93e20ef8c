Whole sign-off of both revisions
================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 275545e built what had
changed since the first ECO run (the views of both levels, which now include
the hand-off SDC files), ran ``signoff`` on ``signoff/nsg.toml`` and
``signoff/nsg_eco.toml`` side by side at six threads each, and then the own
checks and the view checks of both levels. The base layout is that of commit
c48b564, and the ECO stages were rebuilt from the scripts of commit 177d01b,
which gave the same DEF byte for byte as the first build of runs 09.

Sign-off
--------

The bench now has the SRAM enable guard in an extra run, the bus master that
drops its write data in a fabric reset, the reset cases during table reads and,
in the ECO's copy, the directed tie case of sum 0 (design review row E4)::

    PASS  bench        15 of 15 items passed, 185 s
    PASS  mutants      2 of 2 items passed, 582 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 21 (all): rtl/nsg_cdc.sv:324: u_cdc.config_arm is never reset
            note: survivor 100 (control): rtl/nsg_shaper.sv:101: u_shaper.table_access stuck at 1 ...
    PASS  drc          3 of 3 items passed, 916 s
    SIGNOFF PASS nsg: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       7 of 7 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  rtl          7 of 7 items passed, 524 s
    PASS  drc          3 of 3 items passed, 965 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cells_added=126 cells_removed=9 cells_resized=0 cells_moved=0 ... eco_cells_changed=126
    SIGNOFF PASS nsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The record was written for both levels, so ``record`` was not compared in
this run. The base rows changed from those of commit bbd5e3b's layout to this
one's (setup +0.0155 ns, hold +0.0192 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - ``nsg``
     - ``nsg_eco``
   * - setup, func, slow corner (ns)
     - +0.0155
     - +0.0152
   * - hold, func, fast corner (ns)
     - +0.0192
     - +0.0195
   * - hold, shift, fast corner (ns)
     - +0.0321
     - +0.0321
   * - logic cells, cell area (um2)
     - 31,257, 569,834
     - 31,437, 570,937
   * - power on the workload (mW)
     - 37.01
     - 37.06
   * - IR drop, worse rail
     - 2.60%
     - 2.60%
   * - mutants caught, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.35% / 97.54%
     - 99.35% / 97.54%

Own checks
----------

All seven passed on both final netlists::

    PASS power: idle 3.822 mW over full load 30.446 mW of standard cells is 12.6%, at most 15% (... build/nsg/views/nsg_typ.spef)
    PASS power: idle 3.822 mW over full load 30.494 mW of standard cells is 12.5%, at most 15% (... build/nsg_eco/views/nsg_typ.spef)
    PASS gating: 2883 of 3021 flops (95.4%) behind sg13g2_slgcp_1 in build/nsg_eco/final.odb, at least 90% required
    PASS latency: start 10 (specified 10), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, from build/signoff/nsg_eco/report.json

Scan shift (8 chains of 294 to 406 flops), the four-state run, the outline
(54.00%, 1.4963) and TopMetal2 passed at both levels with the same lines as
in runs 09. The ECO's power check replays the ECO bench's workload, since the
base bench's model truncates.

View checks
-----------

::

    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.1 ps of the routed block (at most 10 ps)
    FAIL timing-model: 154 port setup slacks differ from the block's by more than 20 ps, largest: slow +105.6, typ +68.3, fast +51.1 ps
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    FAIL timing-model: 155 port setup slacks differ from the block's by more than 20 ps, largest: slow +105.5, typ +68.3, fast +51.1 ps

The first pair is the base and the second the ECO. The hand-off SDC files read
back without a warning and give the block's port slacks. The Liberty views
give more setup slack at the ports than the routed block, so ``make signoff``
failed on them, and the miss stands in ``signoff/pending`` as
``timing_model``. The integration notes give the causes found so far.

Not checked
-----------

- The Liberty views' hold values are printed by the check but not bounded.
- Neither level was rebuilt from an empty build folder in this run. The base
  stages were those of the layout of commit c48b564, which a stage redoes
  only when its inputs change.
