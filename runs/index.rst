Runs
====

Each row is one run of the flow or of the sign-off command, on the design at
one section in the first table and on the two-section derivative in the
second. Records of the runs that decided something are beside these tables.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS ``clk_smp`` (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - trial synthesis, one and two sections
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 01-trial-synthesis
   * - first placement
     - detailed placement
     - -3.377 (no repair, ideal clocks)
     - -62.2
     - -0.658
     - 0 (trial route)
     - 
     - 
     - 02-first-placement
   * - first route
     - detailed route
     - -0.354
     - -5.2
     - -0.030
     - 0
     - 0 (router)
     - 577,550
     - 04-first-route-and-signoff
   * - section clear trial
     - global route
     - -0.557
     - -8.8
     - -0.019
     - 0
     - 
     - 
     - 05-section-clear-trial
   * - first route with timing ECO
     - GDS, whole sign-off
     - +0.054
     - 0
     - +0.030
     - 0
     - 0 (KLayout deck)
     - 578,053
     - 04-first-route-and-signoff
   * - ``make signoff`` rebuild, final
     - GDS, whole sign-off
     - +0.083
     - 0
     - +0.030
     - 0
     - 0 (KLayout deck)
     - 579,267
     - 04-first-route-and-signoff
   * - routed ECO with slew and load repair (commit d622787)
     - GDS, whole sign-off
     - +0.045
     - 0
     - +0.031
     - 0
     - 0 (KLayout deck)
     - 579,260
     - 06-section-loop
   * - ABC delay target 7 ns, first-pass RTL
     - global placement
     - -3.228 (loop -0.793)
     - -44.5
     - 
     - 
     - 
     - 
     - 06-section-loop
   * - feed stage (commit 5b87670)
     - global placement
     - +0.415 (loop +0.478)
     - 0
     - 
     - 
     - 
     - 
     - 06-section-loop
   * - feed stage, without the loop reserve
     - clock tree (stopped)
     - +0.036 (loop +0.335)
     - 0
     - +0.061
     - 
     - 
     - 
     - 06-section-loop
   * - feed stage, with the loop reserve
     - global route (stopped)
     - loop +1.478 after the tree
     - 
     - -0.017
     - 0
     - 
     - 
     - 06-section-loop
   * - feed stage and carry-select (commit ec9eaeb)
     - global placement
     - -1.805 (loop +0.841)
     - -13.8
     - 
     - 
     - 
     - 
     - 06-section-loop
   * - feed stage and carry-select, whole flow (commit bbd5e3b)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.016 (loop +0.932)
     - 0
     - +0.030
     - 0
     - 0 (KLayout deck)
     - 569,816
     - 06-section-loop, 07-whole-signoff
   * - rounding ECO trial, feed-stage RTL (commit 5b87670)
     - global placement
     - +0.256 (loop +0.471), patched netlist
     - 
     - 
     - 
     - 
     - 
     - 08-eco-trial
   * - rounding ECO trial, frozen RTL (commit ec9eaeb)
     - global placement
     - -0.283 (loop +0.849), patched netlist
     - 
     - 
     - 
     - 
     - 
     - 08-eco-trial
   * - loop reserve in the routed timing ECO (commit c48b564)
     - GDS, whole sign-off (SIGNOFF PASS)
     - +0.015 (loop +1.760)
     - 0
     - +0.019
     - 0
     - 0 (KLayout deck)
     - 569,830
     - 06-section-loop, 07-whole-signoff
   * - ECO revision ``nsg_eco``, first build (commit fa12953)
     - GDS, whole sign-off (frozen and record failed)
     - +0.015 (loop +0.680)
     - 0
     - +0.020
     - no congestion report
     - 0 (KLayout deck)
     - 570,937
     - 09-eco-revision
   * - both revisions, ``make signoff`` (commit 275545e)
     - whole sign-off of both levels (SIGNOFF PASS, SIGNOFF PASS)
     - +0.015 / +0.015
     - 0
     - +0.019 / +0.020
     - 0 / no congestion report
     - 0 (KLayout deck)
     - 569,834 / 570,937
     - 10-both-levels-signoff
   * - release 1.0, ``make signoff --release``, stages built at c68a3af, views at 654718d
     - whole sign-off of both levels with the release bars (SIGNOFF PASS, SIGNOFF PASS)
     - +0.015 / +0.015
     - 0
     - +0.019 / +0.020
     - 0 / no congestion report
     - 0 (KLayout deck)
     - 569,834 / 570,937
     - 11-release-1.0
   * - release 1.1 attempt, ``make signoff --release`` from an empty build folder (commit 42f6206)
     - whole sign-off of both levels (SIGNOFF FAIL on ``record`` alone, bench window times)
     - +0.015 / +0.015
     - 0
     - +0.019 / +0.020
     - 0 / no congestion report
     - 0 (KLayout deck)
     - 569,834 / 570,937
     - 16-release-1.1-attempt
   * - release 1.1, ``make signoff --release`` from an empty build folder (commit 39fdf9e)
     - whole sign-off of both levels with the release bars (SIGNOFF PASS, SIGNOFF PASS)
     - +0.015 / +0.015
     - 0
     - +0.019 / +0.020
     - 0 / no congestion report
     - 0 (KLayout deck)
     - 569,834 / 570,937
     - 17-release-1.1
   * - band-step window run added, ``make signoff`` on the release 1.1 build (commit 2819691)
     - whole sign-off of both levels (SIGNOFF OPEN, SIGNOFF OPEN on ``test=band_window``)
     - +0.015 / +0.015
     - 0
     - +0.019 / +0.020
     - 0 / no congestion report
     - 0 (KLayout deck)
     - 569,834 / 570,937
     - 18-band-window-probe
   * - band-step window change on the released base, first placement (mean of neighbours)
     - change's route and repair stages
     - +0.015 (flow)
     - 0
     - +0.019 (flow)
     - 
     - 0 (router)
     - 
     - 19-window-eco
   * - band-step window change, new cell in the removed cell's place
     - change's route and repair stages, nothing to repair
     - +0.014 (flow)
     - 0
     - +0.019 (flow)
     - 
     - 0 (router)
     - 
     - 19-window-eco
   * - rounding ECO on the changed base (``make eco``)
     - ECO route and repair, nothing to repair
     - +0.014 (flow)
     - 0
     - +0.020 (flow)
     - 
     - 0 (router)
     - 
     - 20-eco-on-changed-base
   * - whole sign-off of the changed base and ECO, recorded (``make signoff RECORD_LEVELS=...``)
     - whole sign-off of both levels (SIGNOFF PASS, SIGNOFF PASS)
     - +0.0145 / +0.0143 (sign-off)
     - 0
     - +0.019 / +0.020 (sign-off)
     - 0 / no congestion report
     - 0 (KLayout deck)
     - 569,836 / 570,939
     - 22-window-signoff-and-ci
   * - release 1.2, ``make signoff --release`` from an empty build folder (commit d8350c3)
     - whole sign-off of both levels with the release bars (SIGNOFF PASS, SIGNOFF PASS)
     - +0.0145 / +0.0143 (sign-off)
     - 0
     - +0.019 / +0.020 (sign-off)
     - 0 / no congestion report
     - 0 (KLayout deck)
     - 569,836 / 570,939
     - 23-release-1.2

Derivative ``nsg_s2``
---------------------

Runs of the two-section derivative. Setup and hold are the flow's own
figures unless the row names sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS ``clk_smp`` (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis and floorplan (commit 1427dfa)
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 517,900 at the floorplan
     - 12-s2-first-synthesis
   * - first placement, sections where the placer put them
     - global placement
     - -0.032 (loop +0.401)
     - -0.032
     - 
     - 
     - 
     - 
     - 13-s2-placement-and-loop
   * - section anchors (commit be2782b)
     - global route (stopped, GRT-0116)
     - -0.917 after repair (loop -0.545 before)
     - -35.4
     - +0.080
     - congested after repair
     - 
     - 
     - 13-s2-placement-and-loop
   * - rebuffer runs kept, trial from the same tree
     - GDS, sign-off without the function checks
     - +0.342 (sign-off)
     - 0
     - +0.029 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 682,480
     - 13-s2-placement-and-loop
   * - release 1.1 attempt, from an empty build folder (commit 42f6206)
     - GDS, whole sign-off without the release bars (SIGNOFF FAIL on hold)
     - +0.407 (sign-off)
     - 0
     - -0.025 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 680,231
     - 14-s2-layout-and-signoff, 16-release-1.1-attempt
   * - balanced clock split, timing ECO on a copy of that route (commit c7639b6)
     - GDS, sign-off without the function checks (23 of 23 passed)
     - +0.464 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 
     - 0 (KLayout deck)
     - 
     - 14-s2-layout-and-signoff
   * - release 1.1, ``make signoff --release`` from an empty build folder (commit 39fdf9e)
     - whole sign-off with the release bars (SIGNOFF PASS)
     - +0.464 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 680,231
     - 17-release-1.1
   * - band-step window run added, ``make signoff`` on the release 1.1 build (commit 2819691)
     - whole sign-off (SIGNOFF OPEN on ``test=band_window``)
     - +0.464 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 680,231
     - 18-band-window-probe
   * - band-step window change on the released derivative, first placement (mean of neighbours)
     - change's route stage (setup missed)
     - -0.160 (flow), 10 endpoints
     - -0.863
     - +0.022 (flow)
     - 
     - 0 (router)
     - 
     - 19-window-eco
   * - the same, repair with every released cell and net held
     - change's repair stage (stopped, ODB-0372)
     - 
     - 
     - 
     - 
     - 
     - 
     - 19-window-eco
   * - the same, a buffer on every far input of the new gate
     - change's repair stage (setup missed)
     - -0.390 (flow), 54 endpoints
     - -7.673
     - +0.023 (flow)
     - 
     - 0 (router)
     - 
     - 19-window-eco
   * - band-step window change, new cells in the removed cell's place
     - change's route and repair stages, nothing to repair
     - +0.463 (flow)
     - 0
     - +0.022 (flow)
     - 
     - 0 (router)
     - 
     - 19-window-eco
   * - whole sign-off of the changed derivative, recorded
     - whole sign-off (SIGNOFF PASS)
     - +0.463 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 680,237
     - 22-window-signoff-and-ci
   * - release 1.2, ``make signoff --release`` from an empty build folder (commit d8350c3)
     - whole sign-off with the release bars (SIGNOFF PASS)
     - +0.463 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 680,237
     - 23-release-1.2

Derivative rounding revision ``nsg_s2_eco``
-------------------------------------------

Runs of the rounding ECO on the derivative's release 1.2 database. Setup and
hold are the flow's own figures unless the row names sign-off. Cell area is
sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS ``clk_smp`` (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - patch and placement (commit 5814eb5)
     - placement, stopped on a destroyed net's handle
     - +0.463
     - 0
     - +0.022
     - 
     - 
     - 
     - 24-s2-rounding-eco
   * - placement with live nets, checks before routing, incremental route (commit 5814eb5)
     - route, sign-off ``equiv`` and ``gatesim`` on the placed netlist
     - +0.463
     - 0
     - +0.023
     - 0
     - 0 (router)
     - 
     - 24-s2-rounding-eco
   * - repair with ``repair_design`` on held cells and nets (commit 5814eb5)
     - stopped with RSZ-3006
     - +0.463
     - 0
     - +0.023
     - 
     - 
     - 
     - 24-s2-rounding-eco
   * - repair by a buffer for the patch's loads (commit 39d20c2)
     - repair, GDS and views
     - +0.463
     - 0
     - +0.023
     - 0
     - 0 (router)
     - 
     - 24-s2-rounding-eco
   * - whole sign-off of ``nsg_s2_eco``, recorded (commit 9406349)
     - whole sign-off (SIGNOFF PASS)
     - +0.463 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 682,392
     - 24-s2-rounding-eco
   * - release 1.3, ``make signoff --release`` from an empty build folder (commit 73eff42)
     - whole sign-off with the release bars (SIGNOFF PASS)
     - +0.463 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 682,392
     - 25-release-1.3

Spare cells and repeatable stages
---------------------------------

Runs of release 1.4 at both layouts and of the stage trials behind it. Setup
and hold are the flow's own figures with the scan enable free, unless the row
names sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS ``clk_smp`` (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - window stages from the base's DEF, no guides (separate checkout)
     - window route, stopped at 219 router violations after 13 iterations
     - 
     - 
     - 
     - 
     - 219 (router)
     - 
     - 26-repeatable-stages
   * - window stages from the base's DEF with its guides
     - window repair; final DEF differs from release 1.2
     - +0.015
     - 0
     - +0.019
     - 
     - 0 (router)
     - 
     - 26-repeatable-stages
   * - ``nsg`` spares, detailed placer at a 40 um radius
     - spare placement, stopped: a flop 42 um from its point
     - 
     - 
     - 
     - 
     - 
     - 
     - 27-spare-cells-base
   * - ``nsg`` spares routed with held nets as special nets
     - final, then trial sign-off: ``routing`` 583 shorts, ``parasitics`` 37 open leaves
     - +0.014
     - 0
     - +0.019
     - 
     - 583 shorts (sign-off)
     - 
     - 27-spare-cells-base
   * - ``nsg`` spares, held wires copied as special wires, placed by the detailed placer
     - spare route, stopped at 441 router violations after 9 iterations
     - 
     - 
     - 
     - 
     - 441 (router)
     - 
     - 27-spare-cells-base
   * - ``nsg`` spares placed with one clear point on each pin
     - spare route, stopped at 22 router violations after 9 iterations
     - 
     - 
     - 
     - 
     - 22 (router)
     - 
     - 27-spare-cells-base
   * - ``nsg`` spares with every pin clear, 75 um radius
     - final; ``spare_19_tie_lo`` open at 8 pins after three passes
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - 27-spare-cells-base
   * - ``nsg`` spares, tie cells placed first (commit 05647b5)
     - final, trial sign-off of structure, equiv, frozen, timing, placement, grid, antenna passed
     - +0.028 (sign-off +0.0279)
     - 0
     - +0.019 (sign-off +0.0192)
     - 
     - 0 (router)
     - 
     - 27-spare-cells-base
   * - whole sign-off of ``nsg`` and ``nsg_eco`` on that base (stopped after the first groups)
     - ``routing`` failed: 8 Metal2 spacings between rerouted leaves and held patches
     - 
     - 
     - 
     - 
     - 8 (sign-off ``routing``)
     - 
     - 27-spare-cells-base
   * - ``nsg_eco`` on the spare base, fresh global route for guides
     - rounding route, stopped at 298 router violations after 6 iterations
     - 
     - 
     - 
     - 
     - 298 (router)
     - 
     - 26-repeatable-stages
   * - ``nsg_eco`` on the spare base, the window's guides (commit 05647b5)
     - repair (nothing to repair), GDS and views
     - +0.028
     - 0
     - +0.020
     - 
     - 0 (router)
     - 
     - 28-spare-cells-derivative-and-rounding
   * - ``nsg_s2`` spares, detailed placer at a 50 um radius
     - spare placement, stopped: a gate 50.0 um from its point
     - 
     - 
     - 
     - 
     - 
     - 
     - 28-spare-cells-derivative-and-rounding
   * - ``nsg_s2`` spares with every pin clear, 75 um radius
     - final, stopped: worst setup 0.404 ns against the base's 0.414 ns
     - +0.463
     - 0
     - +0.023
     - 
     - 0 (router)
     - 
     - 28-spare-cells-derivative-and-rounding
   * - ``nsg_s2`` spares, tie cells first (commit 05647b5)
     - final
     - +0.463 (worst path +0.413)
     - 0
     - +0.023
     - 
     - 0 (router)
     - 
     - 28-spare-cells-derivative-and-rounding
   * - whole sign-off of ``nsg`` with spares (commit e384391)
     - whole sign-off (SIGNOFF FAIL: routing, drc, goals, record)
     - +0.0278 (sign-off)
     - 0
     - +0.0192 (sign-off)
     - 
     - 2 (KLayout deck, M2.b)
     - 578,569
     - 28-spare-cells-derivative-and-rounding
   * - whole sign-off of ``nsg_s2`` with spares (commit d2d78d6)
     - whole sign-off (SIGNOFF FAIL: routing, drc, record)
     - +0.4625 (sign-off)
     - 0
     - +0.0223 (sign-off)
     - 
     - 1 (KLayout deck, M2.b)
     - 689,557
     - 28-spare-cells-derivative-and-rounding
   * - whole sign-off of ``nsg_eco`` remade on the spare base (commit d2d78d6)
     - whole sign-off (SIGNOFF PASS)
     - +0.0276 (sign-off)
     - 0
     - +0.0197 (sign-off)
     - 
     - 0 (KLayout deck)
     - 579,672
     - 28-spare-cells-derivative-and-rounding
   * - spare route with every net's patches held (commit c925ce6), ``nsg``
     - spare route; sign-off ``routing`` alone
     - +0.028
     - 0
     - +0.019
     - 
     - 0 (router and sign-off ``routing``)
     - 
     - 29-spare-route-patches
   * - spare route with every net's patches held (commit c925ce6), ``nsg_s2``
     - spare route; sign-off ``routing`` alone
     - +0.462 (worst path +0.413)
     - 0
     - +0.022
     - 
     - 0 (router and sign-off ``routing``)
     - 
     - 29-spare-route-patches
   * - recording run of release 1.4, ``nsg`` (commit c925ce6)
     - whole sign-off with --record (SIGNOFF PASS)
     - +0.0278 (sign-off)
     - 0
     - +0.0192 (sign-off)
     - 
     - 0 (KLayout deck)
     - 578,569
     - 30-recording-run-1.4
   * - recording run of release 1.4, ``nsg_eco`` (commit c925ce6)
     - whole sign-off with --record (SIGNOFF PASS)
     - +0.0276 (sign-off)
     - 0
     - +0.0197 (sign-off)
     - 
     - 0 (KLayout deck)
     - 579,672
     - 30-recording-run-1.4
   * - recording run of release 1.4, ``nsg_s2`` (commit c925ce6)
     - whole sign-off with --record (SIGNOFF PASS)
     - +0.4625 (sign-off)
     - 0
     - +0.0223 (sign-off)
     - 
     - 0 (KLayout deck)
     - 689,557
     - 30-recording-run-1.4
   * - recording run of release 1.4, ``nsg_s2_eco`` (commit c925ce6)
     - whole sign-off with --record (SIGNOFF PASS)
     - +0.4638 (sign-off)
     - 0
     - +0.0228 (sign-off)
     - 
     - 0 (KLayout deck)
     - 691,733
     - 30-recording-run-1.4
   * - release 1.4 run, ``nsg`` (commit 8b9af47, empty build folder)
     - whole sign-off with --release (SIGNOFF PASS); final DEF equal in two clean builds
     - +0.0278 (sign-off)
     - 0
     - +0.0192 (sign-off)
     - 
     - 0 (KLayout deck)
     - 578,569
     - 31-release-1.4
   * - release 1.4 run, ``nsg_eco`` (commit 8b9af47, empty build folder)
     - whole sign-off with --release (SIGNOFF PASS); final DEF equal in two clean builds
     - +0.0276 (sign-off)
     - 0
     - +0.0197 (sign-off)
     - 
     - 0 (KLayout deck)
     - 579,672
     - 31-release-1.4
   * - release 1.4 run, ``nsg_s2`` (commit 8b9af47, empty build folder)
     - whole sign-off with --release (SIGNOFF PASS); final DEF equal in two clean builds
     - +0.4625 (sign-off)
     - 0
     - +0.0223 (sign-off)
     - 
     - 0 (KLayout deck)
     - 689,557
     - 31-release-1.4
   * - release 1.4 run, ``nsg_s2_eco`` (commit 8b9af47, empty build folder)
     - whole sign-off with --release (SIGNOFF PASS); final DEF equal in two clean builds
     - +0.4638 (sign-off)
     - 0
     - +0.0228 (sign-off)
     - 
     - 0 (KLayout deck)
     - 691,733
     - 31-release-1.4

Crossing and run-control mends
------------------------------

Layouts of every level from ``rtl/`` after the mends of design review rows X1
to X4 (runs/32). Setup and hold are the flow's own figures with the scan
enable free, unless the row names sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS ``clk_smp`` (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - both levels, mended RTL, old Makefile
     - stopped at once: the release 1.1 patch no longer applied to ``rtl/``
     - 
     - 
     - 
     - 
     - 
     - 
     - 32-crossing-mends
   * - both levels, launch registers (commit ``14b7c1d``)
     - stopped in global placement: the rule-sized base core was larger than the frozen outline, 55.42% at the frozen core
     - 
     - 
     - 
     - 
     - 
     - 
     - 32-crossing-mends
   * - ``nsg``, delayed commit reset (commit ``5ad6cae``)
     - timing ECO
     - +0.142
     - 0
     - +0.002
     - 0
     - 0 (router)
     - 1,148,413
     - 32-crossing-mends
   * - ``nsg`` spares, first and second
     - stopped: antenna ratio 201.65 on a rerouted leaf; then 1 ps of setup lost to the spare wires
     - 
     - 
     - 
     - 
     - 
     - 
     - 32-crossing-mends
   * - ``nsg`` sign-off of that layout, with ``--record``
     - SIGNOFF FAIL, ``electrical``: ``A_DOUT[16]`` of the Markov macro at 79.13 fF against 64
     - +0.236 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 
     - 
     - 
     - 32-crossing-mends
   * - ``nsg``, timing ECO buffering the macro's net (commit ``965f43a``)
     - timing ECO, spares, rounding ECO
     - +0.142
     - 0
     - +0.017
     - 0
     - 0 (router)
     - 
     - 32-crossing-mends
   * - ``nsg_s2`` (stage scripts of commit ``acb6f70``)
     - timing ECO, spares (one leaf excluded after a Metal2 spacing violation)
     - -0.122 against the loop reserve
     - -0.162
     - -0.023 (from ``scan_en``)
     - 0
     - 0 (router)
     - 1,345,707
     - 32-crossing-mends
   * - ``nsg`` sign-off with ``--record`` (commit ``965f43a``)
     - SIGNOFF PASS, every own and view check passing
     - +0.233 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 
     - 0 (KLayout deck)
     - 583,397
     - 32-crossing-mends
   * - ``nsg_eco`` sign-off with ``--record`` (commit ``965f43a``)
     - SIGNOFF PASS, every own and view check passing
     - +0.233 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 
     - 0 (KLayout deck)
     - 
     - 32-crossing-mends
   * - ``nsg_s2`` sign-off with ``--record`` (commit ``acb6f70``)
     - SIGNOFF PASS; own and view checks not run
     - +0.257 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 
     - 0 (KLayout deck)
     - 
     - 32-crossing-mends
   * - ``nsg_s2_eco`` (commit ``acb6f70``)
     - patch, placement and its check; stopped before routing
     - 
     - 
     - 
     - 
     - 
     - 
     - 32-crossing-mends
   * - ``nsg_s2`` global route with the lane anchors (commit ``cdb1eb4``)
     - incremental route after repair stopped with GRT-0116; finished by ``make s2-grt-resume``
     - -0.555 (flow)
     - -18.5
     - +0.013
     - 0 after the full route
     - 
     - 
     - 33-derivative-layouts
   * - ``nsg_s2`` route, timing ECO and spares (commit ``2efdc35``)
     - spare views; sign-off started and stopped
     - -0.133 (flow, scan free)
     - 
     - +0.036 (flow)
     - 0
     - 
     - 
     - 33-derivative-layouts
   * - ``nsg_s2_eco`` rounding patch
     - patch (247 added, 21 removed); not placed
     - 
     - 
     - 
     - 
     - 
     - 
     - 33-derivative-layouts
   * - ``nsg_s2`` sign-off (``--record``) of the layout of runs/33
     - sign-off, own and view checks
     - +0.282 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 
     - 0
     - 689,470
     - 34-derivative-signoff
   * - ``nsg_s2_eco`` place, check, route, repair
     - repair stopped: -0.193 (flow, scan free) on ``scan_en`` to a clock gate's ``SCE``; 98 clock nets rewritten
     - -0.193 (flow, scan free)
     - -0.193
     - +0.036 (flow)
     - 
     - 0
     - 
     - 34-derivative-signoff
   * - ``nsg_s2_eco`` route, every clock net held (two runs stopped before routing, then one)
     - detailed route stopped in its tenth iteration at 18 violations
     - 
     - 
     - 
     - 
     - 18
     - 
     - 34-derivative-signoff
   * - ``nsg_s2_eco`` route, three clock nets beside the patch left to the router
     - detailed route stopped after iteration 5 at 14 violations; a copy with five iterations wrote 18 spacing violations between held clock nets and untouched nets
     - 
     - 
     - 
     - 
     - 14
     - 
     - 34-derivative-signoff
   * - ``nsg_s2_eco`` route, the clock nets without the non-default rule while the patch is routed (commit ``b800304``)
     - detailed route clean in 1309 s; 1258 clock nets' wires unchanged, two beside the patch moved; repair: nothing to repair (+0.281 ns in mode func, flow); views not finished
     - -0.126 (flow, scan free)
     - 
     - +0.036 (flow)
     - 
     - 0
     - 
     - 34-derivative-signoff
   * - ``nsg_s2_eco`` route with the held clock nets' wires put back, repair, views (commit ``0b4a7ea``)
     - detailed route clean in 1146 s; 1259 clock nets unchanged (239 put back), two beside the patch moved; repair: nothing to repair
     - -0.126 (flow, scan free)
     - 
     - +0.036 (flow)
     - 
     - 0
     - 
     - 35-rounding-revision-signoff
   * - ``nsg_s2_eco`` sign-off with ``--record`` of the layout of commit ``b800304``
     - stopped in ``drc`` and ``mutants``, the 27 finished checks passing; layout superseded
     - 
     - 
     - 
     - 
     - 
     - 
     - 35-rounding-revision-signoff
   * - ``nsg_s2_eco`` sign-off with ``--record`` (commit ``0b4a7ea``)
     - SIGNOFF PASS, every own and view check passing
     - +0.282 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 
     - 0 (KLayout deck)
     - 691,551
     - 35-rounding-revision-signoff
   * - ``nsg_s2`` global route, in-session branch (commit ``0b4a7ea``)
     - stopped with EST-0104 after the full route and antenna repair; resumed database differs from the signed-off one
     - 
     - 
     - 
     - 0 after the full route
     - 
     - 
     - 35-rounding-revision-signoff
   * - ``nsg`` and ``nsg_eco`` from an empty build folder (commit ``c53fd66``)
     - sign-off (``--record``) SIGNOFF PASS at both, every own and view check passing; databases equal those of runs/33
     - +0.233 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 583,397 / 584,627
     - 36-empty-build-folder
   * - ``nsg_s2`` from an empty build folder (commit ``c53fd66``)
     - global route finished in a fresh session after GRT-0116; spare route stopped with ``spare_28_tie_lo`` left open by the extraction in three passes
     - -0.021 (flow, timing ECO)
     - -0.027
     - +0.032 (flow)
     - 0 after the full route
     - 
     - 
     - 36-empty-build-folder
   * - ``nsg_s2`` spare route with the join of collinear segments, sign-off (``--record``, commit ``8989d6b``)
     - SIGNOFF PASS, every own and view check passing
     - +0.276 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 
     - 0 (KLayout deck)
     - 689,305
     - 36-empty-build-folder
   * - ``nsg_s2_eco`` on that derivative, sign-off (``--record``, commit ``8989d6b``)
     - SIGNOFF PASS, every own and view check passing; route clean in 662 s, 1260 clock nets unchanged (240 put back), one beside the patch moved; repair: nothing to repair
     - +0.276 (sign-off)
     - 0
     - +0.032 (sign-off)
     - 
     - 0 (KLayout deck)
     - 691,386
     - 36-empty-build-folder
