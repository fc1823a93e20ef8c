Derivative: CI time and the rounding trial
==========================================

CI with three levels
--------------------

CI now runs the three levels side by side, each as one background job of
``make ci``: the function checks of the sign-off command (lock, design,
bench, coverage, mutants), then the flow through global placement with the
floorplan and constraint checks and the early sign-off. The base's early run
reads its placed database, the ECO's and the derivative's their synthesized
netlists.

We ran ``.ci/run`` on a clean clone of commit 472c0b9 with an empty ``HOME``,
on this machine while a derivative layout (eight threads) and two four-thread
jobs ran beside it::

    ci: 1002 s
    CI PASS: function at every level, flow through global placement at both layouts, early sign-off
    real    16m42.625s

.. list-table::
   :header-rows: 1

   * - part
     - ``nsg``
     - ``nsg_eco``
     - ``nsg_s2``
   * - bench / coverage / mutants (s, run side by side)
     - 227 / 229 / 337
     - 252 / 255 / 360
     - 185 / 225 / 366
   * - synthesis (s)
     - 375
     - 
     - 397
   * - global placement (s)
     - 134
     - 
     - 180

The whole run took 16.7 minutes, inside the 20-minute aim. A second run on a
clean clone of commit d68ae95, with the derivative's grid stacks, the new
bench case and a quieter machine, passed in 12.3 minutes::

    CI PASS: function at every level, flow through global placement at both layouts, early sign-off
    real    12m19.346s

Rounding at two sections
------------------------

The derivative ships truncating, and its rounding revision is the next job.
``make rounding-trial LEVEL=nsg_s2`` measures it without a layout: it applies
the patches of ``eco/`` to a copy of the sources, synthesizes the copy with the
derivative's settings, writes the netlist of the routed derivative database,
computes and proves the patch with ``eco/netlist_patch.py`` (with
``--define NSG_SECTIONS=2``), turns it into database edits, places the new
cells with every other cell locked, and times the loops with placement
parasitics for the changed nets and the extracted ones for the rest. It
writes nothing into the level's build.

On the base's routed database it gives the released ECO's patch again: 126
cells added and 9 removed, and a loop of 7.841 ns without the derate (the
routed ECO revision has 7.808 ns). On the derivative it ran on the trial
layout of runs/13 (flow of commit be2782b, the one routed derivative
database at the time), since the release run's layout was still being built::

    synthesis: 37863 logic cells with the patch, 37522 in the level's own synthesis
    cells added 242, removed 21, drivers with more loads 151
    trial: legalization moved the new cells by 29.6 um at most, 3.3 um at the median
    trial: 242 cells added, resized or moved, 0 of them existing cells
    trial patched: section loop 8.351 ns of logic with the derate, 7.953 ns without, ...

.. list-table::
   :header-rows: 1

   * - logic into the states, without the derate (ns)
     - truncating
     - with the rounding patch
   * - section 0, from its states
     - 6.901
     - 7.953
   * - section 0, from its coefficients
     - 6.812
     - 7.912
   * - section 0, from its feed stage
     - 5.871
     - 7.071
   * - section 1, from its states
     - 6.568
     - 7.333
   * - section 1, from its coefficients
     - 6.390
     - 7.089
   * - section 1, from its feed stage
     - 5.755
     - 6.430

The patch adds 242 cells and removes 21, against the 300 cells added, resized
or moved that an ECO may change. That leaves 58 for resizes and legalization
moves, where the base's ECO needed none. Each section's states take 121 cells,
against 126 for the base's single section. Every loop with the patch stays
within 8.5 ns, the 7.0 ns budget with the 1.5 ns reserve, and section 0's is
the tightest at 7.95 ns, with 0.55 ns left. Setup after the trial placement
is +0.313 ns on ``clk_smp``. The design review's estimate was 192 to 376
cells.

Not measured: routing of the patch, its antenna and DRC effects, and the
resizes a routed repair would need. The new cells' parasitics are placement
estimates.
