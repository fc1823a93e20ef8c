Derivative: placement, section loop and global route
====================================================

The first placement of ``nsg_s2`` let the placer put each section where it
liked. It spread section 0's state registers over 517 um (x 167 to 684 um)
under ``coef[0]`` and section 1's under ``coef[1]``, 750 um apart, with lane 1
east of section 0 (x 788 against 397 um). That is not the plan's floorplan,
in which the two trees and their states stand side by side in the middle of
the north half.

Section anchors
---------------

The placement stage now finds each section's feed-stage and state registers
by name and locks them, six to a row, in a block round the section's place:
300 um apart about the core's centre line, halfway between the core's middle
and the keep-out of the coefficient row. Global placement gathers each tree
round its block, and the registers are free again afterwards. The floorplan
check, which CI runs on the placed derivative, judges the result:

.. code-block:: text

    PASS coefficient macros 40.16 um apart, 40 um on the site grid
    PASS section 0 states at 757.59 859.36 um, in the middle of the north half
    PASS section 0 feed stage 33.10 um from its states
    PASS section 0 shadow word 56.22 um below its macro
    PASS section 1 states at 1057.59 859.36 um, in the middle of the north half
    PASS section 1 feed stage 33.10 um from its states
    PASS section 1 shadow word 53.97 um below its macro
    PASS section states at x 757.59 and 1057.59 um, section 0 to the west
    PASS lane 0 at x 464.22 um, west of section 0
    PASS lane 1 at x 752.81 um, west of section 0

Lane 1 stands only 5 um west of section 0, so that item has little margin.

Loop report by stage
--------------------

Every stage from global placement on prints the section loop and the worst
path into each section's state D pins for each class of start point. The
figures below are logic delay without the 5% derate, against the plan's
7.0 ns. The placement, detailed placement and clock tree rows come from
the derivative's build at commit be2782b; global route, route and timing ECO
from the trial described under Global route (its clock tree database, with
the repair that kept its rebuffer runs).

.. list-table::
   :header-rows: 1

   * - stage
     - section 0: states / coefficients / feed stage / other (ns)
     - section 1: states / coefficients / feed stage / other (ns)
   * - global placement
     - 7.680 / 7.537 / 6.282 / 1.730
     - 7.713 / 7.127 / 6.321 / 1.085
   * - detailed placement
     - 7.654 / 7.727 / 6.316 / 1.745
     - 8.246 / 6.940 / 6.335 / 1.073
   * - clock tree, after repair
     - 6.582 / 6.445 / 5.556 / 2.028
     - 6.567 / 6.523 / 5.851 / 1.128
   * - global route, before repair
     - 7.374 / 7.469 / 6.174 /
     - 7.186 / 7.475 / 6.196 /
   * - global route
     - 7.188 / 7.090 / 6.124 /
     - 6.887 / 6.976 / 6.131 /
   * - detailed route, extracted
     - 6.913 / 6.818 / 5.867 / 2.639
     - 6.568 / 6.389 / 5.755 / 2.639
   * - timing ECO, extracted
     - 6.901 / 6.812 / 5.871 / 2.128
     - 6.568 / 6.390 / 5.755 / 1.151

The "other" start points are the shaper's clear control (``starting``) and,
after routing, the reset distribution. No path runs from one section's
states into the other's D pins. The feed stages keep the lanes and the
cascade a whole stage away from the recursion, so the only long paths into
the states are the recursion itself and the active coefficient words, both of
the depth that the base closes. The routed loop of section 0, 6.90 ns, is
within the plan's 7.0 ns, so the 1.5 ns reserve is kept. The flow's own bound
(``set_max_delay 8.25`` to the state D pins) reads -0.20 ns on that path at
the timing ECO, because it also counts the launch clock's arrival, and the
sign-off constraints time the path against the 10 ns period.

Global route
------------

The first global route of the anchored placement stopped::

    repair: 141 chained rebuffer cells removed
       0* |       0 |       0 |      640 |      0 |     0 |    +0.0% |   -0.989 |  ...
    final |       0 |     181 |      640 |      0 |   124 |    +0.0% |   -0.917 |  ...
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR GRT-0116] Global routing finished with congestion.

The first repair pass had reached -0.141 ns with 640 buffers. The flow then
removes runs of rebuffer cells in series, which in the base had each cost a
path about 0.1 ns. Here the runs carried the fanout of the section states to
their Booth rows, and removing them took setup to -0.989 ns. The second pass,
without new buffers, resized 181 cells and ended at -0.917 ns, and the
incremental route after legalization could not clear its overflow. The
initial global route had had none (26% of the resources used).

The derivative now keeps its rebuffer runs at global route
(``grt_keep_rebuffers``). From the same clock tree database that route passed
with no overflow, at -0.370 ns of setup after repair (the loop reserve's
bound included) and +0.007 ns of hold. Detailed routing then ended with no
router or antenna violation, +0.343 ns of setup and -0.016 ns of hold, and the
timing ECO changed 10 cells.

Sign-off of the trial layout
----------------------------

A sign-off run of that trial layout (``-D layout=...``, without the
function checks that CI runs) gave setup +0.342 ns and hold +0.029 ns over
both modes and corners, 42.49 mW, a die of 2,260,100 um2, and no DRC, LVS or
antenna violation. It failed two checks, and a third only because the bench
was left out (``goals`` found no ``bench_stream_msps``):

- ``electrical``: the clock buffers at the root of each feed stage's tree
  drove 16 loads against the kit's fanout limit of 8, and two repair
  buffers drove 9. The placement anchors put each feed stage's 73 flops in a
  small block, and the tree builder hung all its clusters on one buffer.
  The timing ECO now splits every net over the fanout limit, moving the far
  half of the loads to a copy of the driver placed among them, until none is
  over. On the trial database that took six buffers.
- ``ir``: 3.44% drop on VDD at the derivative's 42.5 mW (2.89% on VSS),
  against 3%. Every one of the twelve worst rows was a rail under a core
  Metal5 strap. pdngen joins such a rail to its strap by a single 1 x 4 via
  array in the middle of their overlap (at x = 917 um for a full-width
  row), so the rail's far ends carry their cells' current along 900 um of
  Metal1. The next worst ordinary rail dropped 0.28%. The base shows the same
  pattern with its worst point at the same row (2.60%).
  The derivative's grid repeats that via stack under every TopMetal1 strap of
  the net along the overlap (``strap_rail_stacks``, 480 stacks). An
  OpenROAD analysis of the trial database with and without the stacks, at the
  tool's default activity, gave 10.2% against 243.5%, so the drop along these
  rails falls by a factor of about 24. The figure that counts is sign-off's on
  the rebuilt layout (runs/14).

Not checked on the trial: ``bench``, ``coverage``, ``mutants``, ``lock``
and ``record``. CI runs the first three on the same RTL.
