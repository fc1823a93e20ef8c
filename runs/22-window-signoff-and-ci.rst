Whole sign-off of the changed levels, and CI
=============================================

Before the release run, the three levels with the band-step window change were
signed off on the build folder of runs/19 and runs/20, and CI ran on a fresh
clone.

CI on a fresh clone
-------------------

The layout stages now read a copy of the released RTL that the outer make
step writes, so ``.ci/run`` was run on a fresh clone of commit ``7f95232``,
with an empty home folder and an empty build folder, while the rounding ECO
and the whole sign-off below shared the machine::

    CI PASS: function at every level, flow through global placement at both layouts, early sign-off
    ci: 951 s
    real	15m51.455s

After the release run, ``.ci/run`` on a fresh clone of commit ``7eab3e0``,
with the machine otherwise idle, passed in 12.8 minutes (``ci: 765 s``).

Lock, design, bench, coverage and mutants passed at every level, with coverage
and mutants judged again now that ``test=band_window`` passes (99.4% of lines
and 97.5% of branches, mutants 96.7% and 95.0% with the guard benches). The
flow through global placement, the floorplan and constraint checks and the
early sign-off passed at the base and the derivative.

Whole sign-off
--------------

``make signoff RECORD_LEVELS="nsg nsg_eco nsg_s2"`` built each level's change
stages, GDS and views where they were missing, ran the whole sign-off of each
level, renewed ``runs/signoff.csv`` and ran the own checks and view checks::

    SIGNOFF PASS nsg: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsg_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS nsg_s2: 30 passed; not applicable: rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. Every figure of
the old record lies within its 2% of the new one (for a slack, 0.2 ns). The
largest moves are the fresh synthesis's cell count (-0.41% at ``nsg``) and the
derivative's slacks, whose old rows came from the release 1.1 attempt (hold
-0.025 ns, runs/16). The new figure ``window_cells_changed`` joins the record.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``nsg`` 1.1
     - ``nsg`` now
     - ``nsg_eco`` 1.1
     - ``nsg_eco`` now
     - ``nsg_s2`` 1.1
     - ``nsg_s2`` now
   * - setup slack (ns)
     - +0.0155
     - +0.0145
     - +0.0152
     - +0.0143
     - +0.464
     - +0.463
   * - hold slack (ns)
     - +0.0192
     - +0.0192
     - +0.0195
     - +0.0196
     - +0.023
     - +0.022
   * - cells added, removed, resized, moved
     -
     - 1, 1, 0, 0
     - 126, 9, 0, 0
     - 126, 9, 0, 0
     -
     - 2, 1, 0, 0
   * - nets with changed wiring (``nets_rerouted``)
     -
     - 135
     -
     - 310
     -
     - 162
   * - logic cells of ``files.synth``
     - 31,257
     - 31,226
     - 31,437
     - 31,416
     - 37,522
     - 37,406
   * - power (mW)
     - 37.01
     - 37.02
     - 37.06
     - 37.07
     - 42.49
     - 42.49
   * - IR drop
     - 2.60%
     - 2.60%
     - 2.60%
     - 2.60%
     - 0.20%
     - 0.20%

Sign-off's own extraction gives the base's worst setup path, envelope phase to
macro address, 1.0 ps less than in release 1.1, as the flow's did (runs/19).
The change's goal ``window_cells_changed`` reads 1 at ``nsg`` and 2 at
``nsg_s2`` against its bound of 4, and the rounding ECO's ``eco_cells_changed``
126 against 300. Sign-off counts 135 nets with changed wiring at the base for
the 7 that the change's stage rerouted: the detailed router moved wires of
neighbouring nets as well. ``frozen`` passed at every level, with the one
removed cell of each level named in its exceptions. ``files.synth`` is now the
fresh synthesis of ``rtl/``, so its cell count differs from release 1.1's
synthesis of the released RTL.

Own checks and view checks
--------------------------

Every own check passed at every level on the final netlists with their
typical-corner SPEF, and so did the view checks::

    nsg     PASS gating: 2883 of 3021 flops (95.4%) behind sg13g2_slgcp_1 in build/nsg_window/final.odb, at least 90% required
    nsg     PASS power: idle 3.848 mW over full load 30.452 mW of standard cells is 12.6%, at most 15%
    nsg     PASS decaps: 0 decaps of 0 um2 in the final layout, 0 of 0 um2 at the start, 0 displaced by new cells
    nsg     PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    nsg     PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -1.8, typ -1.2, fast -0.7 ps
    nsg_eco PASS power: idle 3.848 mW over full load 30.503 mW of standard cells is 12.6%, at most 15%
    nsg_eco PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -1.8, typ -1.3, fast -0.7 ps
    nsg_s2  PASS power: idle 4.235 mW over full load 35.952 mW of standard cells is 11.8%, at most 15%
    nsg_s2  PASS gating: 3256 of 3399 flops (95.8%) behind sg13g2_slgcp_1 in build/nsg_s2_window/final.odb, at least 90% required
    nsg_s2  PASS decaps: 46283 decaps of 539403 um2 in the final layout, 46284 of 539416 um2 at the start, 1 displaced by new cells
    nsg_s2  PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.1 ps of the routed block (at most 10 ps)
    nsg_s2  PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.3, typ -1.6, fast -1.6 ps

Scan shift through the 8 chains, the four-state run, the latencies, the
outline and TopMetal2 passed as in release 1.1. ``make check-cases
LEVEL=nsg_s2`` gave every check its expected result on its bad and clean
inputs, with the two new cases among them::

    PASS digest: build/nsg_s2/final.def of nsg_s2 equals the released DEF (SHA-256 dfd4df41...)
    FAIL digest: build/checks/nsg_s2/cases/changed_final.def of nsg_s2 has SHA-256 06ea241a..., and the released one dfd4df41...
    PASS decaps: 46283 decaps of 539403 um2 in the final layout, 46284 of 539416 um2 at the start, 1 displaced by new cells
    FAIL decaps: 0 decaps of 0 um2 in the final layout, 46284 of 539416 um2 at the start, 1 displaced by new cells; 46283 misses
    PASS cases: every check gave the expected result on its bad and clean inputs

``make check-cases`` at the base gave the same, with the digest case failing
on its changed DEF (SHA-256 ``4ca5499d...``). Its decap case is not run there,
since the base has no decaps.

Not run here
------------

The release bars (``--release``), which only the release run applies.
