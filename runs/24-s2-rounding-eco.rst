Derivative rounding revision nsg_s2_eco
=======================================

Release 1.3 adds ``nsg_s2_eco``, the rounding write-back of the section ECO
at two sections, made on the derivative's release 1.2 routed database. These
runs built its stages on the development build folder, which holds the
release 1.2 layouts (``make s2-rounding-repair``, ``s2-rounding-gds`` and
``s2-rounding-views``), with the sources of commits ``5814eb5`` and
``39d20c2``.

Released layouts and their digests
----------------------------------

``make release-digests DIGEST_BUILD=...`` wrote
``flow/released/final_def_1.2.sha256`` from the build folder of the release
1.2 run (commit ``d8350c3``, runs/23). It is keyed by build folder, so
``nsg_eco`` has one line, and no window stage reads it. The digests equal the
final DEFs of the development build. The rounding patch stage compares the
derivative's DEF first::

    recorded with: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); 26Q2
    rebuilt with:  Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); 26Q2
    PASS digest: build/nsg_s2_window/final.def of nsg_s2_window equals the released DEF (SHA-256 dd211433a7ccf477ff0e4a44c3eb92b25ac188701fa9a3a75c50192848b2eaa7)

Patch
-----

The patches of ``eco/`` are applied to a copy under ``build/nsg_s2_eco/tree``.
The patch is computed over the whole design on the netlist of
``build/nsg_s2_window/final.odb``, against ``rtl/`` and the copy, both read
with ``NSG_SECTIONS=2``. It took 940 s::

    proof scope: 3399 registers and 72 clock gate enables (whole design)
    round 0: 8 entry points, 2 registers rebuilt, 201 generic cells, proof NOT EQUIVALENT (u_shaper.g_section[1].u_section.y1[0])
    round 1: 8 entry points, 3 registers rebuilt, 285 generic cells, proof NOT EQUIVALENT (u_shaper.g_section[0].u_section.y1[0])
    round 2: 8 entry points, 4 registers rebuilt, 368 generic cells, proof EQUIVALENT
    mapped patch: proof EQUIVALENT
    cells added 242, removed 20, drivers with more loads 151
    patch by section: section 0, 124 cells added, 12 removed
    patch by section: section 1, 118 cells added, 8 removed

The tool drives new values into eight entry points, bits 11 and 44 of each
feed stage's ``sum0_d`` and ``feed_d``, and rebuilds only the registers whose
next state still differs. The proof refuted two and three rebuilt registers with a tie
each, and held with the four LSB state registers (``y0[0]`` and ``y1[0]`` of
each section). The mapped patch comes from ABC's ``&deepsyn`` and an area map,
as for the base. No other mapping was tried. The trial of runs/15, on an
earlier derivative layout, counted 242 cells added and 21 removed. Each
section's share is close to the base's single section (126 added, 9 removed).

The 20 removed cells are the last gates of the old ``y0[0]`` and ``y1[0]``
logic of both sections, a placement buffer and a repair buffer in front of
that logic, and in each section the gate into bit 44 of the feed register and
one gate of the sum 0 logic. They are named with their reason under
``[frozen] except``. New cells and nets take the ``eco_`` prefix, and the
patch tool refuses a name that the netlist holds (``make eco-name-case``).

Placement and decaps
--------------------

Every free site of the derivative holds a decap or a filler. The place stage
records the 46,283 decaps, removes the fillers, makes the edits and places
each new cell at the mean of its neighbours, or in the place of the removed
cell whose loads it takes, with every other cell locked::

    eco: 242 cells added, 20 removed, 826 pins connected, 20 nets emptied
    eco: legalization moved the new cells by 27.4 um at most, 3.5 um at the median
    decaps: 46017 of 46283 put back, 266 displaced: DECAP_212_2092, ...

With placement parasitics for the 428 changed nets and the extracted ones for
the rest, setup stayed +0.463 ns on ``clk_smp`` and the section loop read
7.574 ns without the derate. Sign-off's ``equiv`` and the gate-level
``test=lanes`` run (the full-scale two-section case and the write-back ties of
both sections) passed on the placed netlist before any wire changed::

    PASS  equiv        6 of 6 items passed, 25 s
    PASS  gatesim      2 of 2 items passed, 122 s

Route and repair
----------------

The route stage makes the same edits on the routed database, checks that the
new cells and the displaced decaps are those of the place stage, and routes
the 428 changed nets. One net failed the antenna check after the first
detailed route. As in the derivative's own route, the decaps within 10 um of
its six gates, in their rows and the rows above and below, were taken out
before the diode repair::

    eco route: 242 cells added, resized or moved, 428 nets rerouted
    eco: 51 decaps taken out beside 6 gates of 1 nets that fail the antenna check
    eco route: 2 diodes added, 51 decaps taken out for them
    eco route: no router or antenna violations
    eco route: setup 0.414 ns before, 0.414 ns after, hold 0.022 ns before, 0.023 ns after, 1 new electrical violations

The new violation is a fanout of 9 on ``u_shaper.starting[0]``, section 0's
clear register, which drove seven loads and gained two patch cells. The
repair stage gives the patch's two loads to a buffer between them, so the
register drives eight. Only the patch's nets are repaired, and every decap
whose sites the buffer leaves free goes back::

    eco repair: u_shaper.g_section\[0\].u_section.clear, driven by u_shaper.starting\[0\]$_DFF_PN0_, gives its 2 loads in the patch to a buffer at 651.6 869.4 um
    eco repair: 1 cells added, resized or moved, 2 nets rerouted
    eco final: 45964 decaps, 535722 um^2
    eco final: setup 0.414 ns, hold 0.023 ns, 0 nets of the patch with a slew, load or fanout violation

So 245 cells are added (242 of the patch, 2 diodes and the buffer), none is
resized or moved, and 20 are removed. 319 decaps are displaced (266 by the
patch's cells, 51 for the diodes, 2 by the buffer), which leaves 45,964 of
539,403 um2 worth, 535,722 um2.

Loops by start point
--------------------

The worst path into each section's states from each class of start point,
from the stage logs at the slow corner (``eco base`` is the derivative's
release 1.2 database, ``eco final`` the repaired one, both with extracted
parasitics):

.. list-table::
   :header-rows: 1

   * - logic into the states, without the derate (ns)
     - ``nsg_s2``
     - placed patch
     - ``nsg_s2_eco`` final
     - with the derate
   * - section 0, from its states
     - 6.830
     - 7.574
     - 7.709
     - 8.095
   * - section 0, from its coefficients
     - 6.682
     - 7.267
     - 7.335
     - 7.701
   * - section 0, from its feed stage
     - 5.767
     - 6.244
     - 6.293
     - 6.608
   * - section 1, from its states
     - 6.619
     - 7.233
     - 7.404
     - 7.774
   * - section 1, from its coefficients
     - 6.482
     - 7.109
     - 7.279
     - 7.643
   * - section 1, from its feed stage
     - 5.642
     - 6.187
     - 6.359
     - 6.677

Every class stays within the 8.5 ns bound, with or without the derate.
Section 0's state loop is the tightest at 7.71 ns, 0.24 ns under the trial's
7.95 ns.

Function
--------

The sign-off function checks of ``nsg_s2_eco`` (``make s2-ci-rounding-function``)
passed: 16 of 16 bench items, lines 99.4% and branches 97.5%, mutants 90.0%
of all and 90.0% of control by the design's own bench. The survivors are the
two of every level (``u_cdc.config_arm`` never reset, ``u_shaper.table_access``
stuck at 1). ``nsg_eco``'s function checks with the changed bench patch
(``make ci-eco-function``) gave 16 of 16, 99.4% / 97.5% and 93.3% / 95.0%,
its figures of release 1.2.

``make tie-mutant-case`` applies a mutant that skips the tie correction in
section 1 only and runs ``test=lanes`` at two sections. The new case caught
it, and nothing else failed. Without the mutant the target fails, as it
must::

    PASS tie mutant case: lanes.write_back_ties_section1 caught the mutant with 17 failed checks, and every other case of the lanes run passed
    FAIL tie mutant case: lanes.write_back_ties_section1 passed, so the mutant was not caught

Failed attempts
---------------

- The first place stage stopped with ``eco: net P is not found in the timing
  graph``. The patch destroys the 20 nets that it empties, and the list of
  touched nets still held their handles. The stage's ``catch`` on ``getName``
  did not reject them: a destroyed net's handle answered with whatever its
  slot held. The rounding stages now keep only the nets that the block still
  lists. The window and base ECO stages use the same list in their route and
  are left as released.
- The first repair called ``repair_design`` with every released cell and net
  held. It stopped on ``[ERROR RSZ-3006] Failed to insert buffer before loads
  for net u_shaper.g_section\[0\].u_section.clear``, since that net's released
  loads are held. The repair now buffers the patch's loads of an overloaded
  released net itself.

Recorded sign-off, own checks and views
---------------------------------------

``signoff run signoff/nsg_s2_eco.toml -j 8 --record`` on this layout, with
the sources of commit ``9406349``, gave SIGNOFF PASS with 30 checks passed and
wrote the level's 22 figures to ``runs/signoff.csv`` (commit ``dbb94ea``), so
that a release run can compare them. It took 1,430 s, most of it the kit's
extra DRC rules, which a release run leaves out above 10,000 cells::

    PASS  frozen       7 of 7 items passed, 188 s
            note: placement: frozen.except allows 20 changes
    PASS  slack        36 of 36 items passed, 299 s
    PASS  gatesim      24 of 24 items passed, 526 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS nsg_s2_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's ``eco_cells_changed`` reads 243: the 242 cells of the patch and
the repair buffer. It leaves out the two antenna diodes, which this record
counts as added cells, for 245 of the 300.

``make s2-rounding-final-checks`` and ``make s2-view-checks
BUILD=build/nsg_s2_eco`` passed on the same layout::

    PASS scan: 8 chains of 294 to 469 flops each shift their pattern out after exactly their length
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 4.236 mW over full load 36.070 mW of standard cells is 11.7%, at most 15% (...)
    PASS gating: 3256 of 3399 flops (95.8%) behind sg13g2_slgcp_1 in build/nsg_s2_eco/final.odb, at least 90% required
    PASS latency: start 12 (specified 12), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, ...
    PASS outline: utilization 53.99% (target 54.0%) and aspect 1.4996 (target 1.50) on a 1813.92 x 1209.60 um core, ...
    PASS topmetal2: no shape on TopMetal2 or TopVia2 (...) in build/nsg_s2_eco/final.gds, top nsg
    PASS decaps: 45964 decaps of 535722 um2 in the final layout, 46283 of 539403 um2 at the start, 319 displaced by new cells
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.3, typ -1.6, fast -1.6 ps

A derivative DEF with one cell moved must fail against the release 1.2
digest file.
That case first met a fault of its own: its rule named the window build
before the Makefile sets ``WINDOW_BUILD``, so make looked for ``/final.def``.
Commit ``75755f1`` spells the folder out, and ``make s2-check-cases`` on that
commit then gave every check its expected result, the release 1.2 digest
cases among them::

    PASS digest: build/nsg_s2_window/final.def of nsg_s2_window equals the released DEF (SHA-256 dd211433...)
    FAIL digest: build/checks/nsg_s2/cases/changed_window_final.def of nsg_s2_window has SHA-256 fa7aa0a7..., and the released one dd211433...
    PASS cases: every check gave the expected result on its bad and clean inputs
