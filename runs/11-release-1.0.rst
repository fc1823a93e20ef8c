Release 1.0
===========

Release 1.0 is commit 654718d. Its flow stages were built from an empty build
folder at commit c68a3af, and only the views were rebuilt at 654718d, as
described below. ``make signoff SIGNOFF_FLAGS=--release`` at 654718d on that
build gave SIGNOFF PASS at ``nsg`` and at ``nsg_eco`` with the release bars,
and every own check and view check passed at both levels.
``signoff/pending`` was empty. This record therefore shows a release of
commit 654718d on layouts built at c68a3af, not a run from an empty folder
on the release commit itself. Release 1.1 is run that way.

How the run was made
--------------------

A new clone of the repository was made at commit c68a3af, with ``build/``
linked to an empty folder. ``make eco views`` there built both levels from
nothing: synthesis of the base and of the ECO RTL, every base stage to GDS,
the ECO patch, its routing and GDS, and the views. The final DEF of each level
was the same byte for byte as that of the working build, so the layouts of
runs 09 and 10 repeat from the committed files. The clone was then moved
forward to commit 654718d, whose changes since c68a3af are the Liberty
writer, the parallel view sessions, the sign-off record and the documents.
``make signoff`` redid the views of both levels, since their scripts had
changed, and the rest of the flow stages were left as built, since their
inputs had not. It then ran both sign-off runs with ``--release`` side by side
at six threads each, the own checks, and the view checks. The views took
about 9 minutes a level, and the whole ``make signoff`` took 35 minutes.

Sign-off
--------

::

    PASS  mutants      2 of 2 items passed, 624 s
    PASS  drc          3 of 3 items passed, 573 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS nsg: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 120 s
    PASS  rtl          7 of 7 items passed, 643 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS nsg_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports say ``release: true``. The record was compared with
``runs/signoff.csv`` and every figure was within it. At a release the extra
bench run with the SRAM enable guard does not count, so the mutant of
``u_burst.ram_rst_n`` survives there, and the design's own bench catches 28 of
30 and 19 of 20 at both levels, against bars of 85% and 70%.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nsg``
     - ``nsg_eco``
   * - setup, slow corner (ns)
     - +0.0155
     - +0.0152
   * - hold, fast corner (ns)
     - +0.0192
     - +0.0195
   * - logic cells, cell area (um2)
     - 31,257, 569,834
     - 31,437, 570,937
   * - ECO cells added / removed / resized / moved
     - 
     - 126 / 9 / 0 / 0
   * - power on the workload (mW)
     - 37.01
     - 37.06
   * - IR drop, worse rail
     - 2.60%
     - 2.60%
   * - coverage, lines / branches
     - 99.35% / 97.54%
     - 99.35% / 97.54%
   * - mutants caught at a release, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

Own checks and view checks
--------------------------

The base first, then the ECO revision::

    PASS scan: 8 chains of 294 to 406 flops each shift their pattern out after exactly their length
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 3.822 mW over full load 30.446 mW of standard cells is 12.6%, at most 15% (wires from build/nsg/views/nsg_typ.spef)
    PASS gating: 2883 of 3021 flops (95.4%) behind sg13g2_slgcp_1 in build/nsg/final.odb, at least 90% required
    PASS latency: start 10 (specified 10), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, from build/signoff/nsg/report.json
    PASS outline: utilization 54.00% (target 54.0%) and aspect 1.4963 (target 1.50) on a 1668.48 x 1115.10 um core, 0.4311 mm2 of cells and 0.5736 mm2 of macros
    PASS topmetal2: no shape on TopMetal2 or TopVia2 in build/nsg/final.gds, top nsg
    PASS scan: 8 chains of 294 to 406 flops each shift their pattern out after exactly their length
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 3.822 mW over full load 30.494 mW of standard cells is 12.5%, at most 15% (wires from build/nsg_eco/views/nsg_typ.spef)
    PASS gating: 2883 of 3021 flops (95.4%) behind sg13g2_slgcp_1 in build/nsg_eco/final.odb, at least 90% required
    PASS latency: start 10 (specified 10), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, from build/signoff/nsg_eco/report.json
    PASS outline: utilization 54.00% (target 54.0%) and aspect 1.4963 (target 1.50) on a 1668.48 x 1115.10 um core, 0.4311 mm2 of cells and 0.5736 mm2 of macros
    PASS topmetal2: no shape on TopMetal2 or TopVia2 in build/nsg_eco/final.gds, top nsg
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.1 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -1.9, typ -1.2, fast -0.7 ps
    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -1.9, typ -1.2, fast -0.8 ps

Not checked
-----------

- The flow stages of this run were built at commit c68a3af and not again at
  commit 654718d, whose changes do not reach them.
- The ECO was built and timed at one section only.
- Two mutants survive at both levels with the extra run, three without it
  (design review row E4).
