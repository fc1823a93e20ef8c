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
