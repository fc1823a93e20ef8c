Release 1.2
===========

Release 1.2 is commit ``d8350c3``. It was cloned afresh, given an empty build
folder and built and signed off with ``make signoff SIGNOFF_FLAGS=--release``,
which rebuilds the release 1.1 layouts from the released RTL, makes the
band-step window change on each, makes the rounding ECO on the changed base,
and runs the whole sign-off of the three levels with the release bars, the own
checks and the view checks. ``signoff/pending`` was empty.

::

    SIGNOFF PASS nsg: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_s2: 31 passed; not applicable: rebuilt, levels, faults
    exit 0 after 7413 s

The run took 123.6 minutes, against 103.5 for release 1.1: the change's stages
add about 20 minutes to each level's path, most of it the two whole-design
proofs of the patch.

Released layouts
----------------

From the empty build folder both released layouts came out equal to their
committed digests, so the change was made on the layouts that the chip
received::

    PASS digest: build/nsg/final.def of nsg equals the released DEF (SHA-256 2239529b1b7c333f980f2412da98be626f2c9c956ed64a9155a2c382df69735d)
    PASS digest: build/nsg_s2/final.def of nsg_s2 equals the released DEF (SHA-256 dfd4df41784562e5b149507388949929800f8b675fbae5001890a91846209055)

The final DEFs of all three levels are byte for byte those of the recorded run
(runs/22): ``nsg`` ``2f631b0d...``, ``nsg_eco`` ``ce03ab4f...`` and
``nsg_s2`` ``dd211433...``. ``record`` passed at every level against the
record of that run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, release bars)
     - ``nsg``
     - ``nsg_eco``
     - ``nsg_s2``
   * - setup slack (ns)
     - +0.0145
     - +0.0143
     - +0.463
   * - hold slack (ns)
     - +0.0192
     - +0.0196
     - +0.022
   * - cells added, removed, resized, moved
     - 1, 1, 0, 0
     - 126, 9, 0, 0
     - 2, 1, 0, 0
   * - coverage, lines / branches
     - 99.4% / 97.5%
     - 99.4% / 97.5%
     - 99.4% / 97.5%
   * - mutants, all / control (extra benches not counted)
     - 93.3% / 95.0%
     - 93.3% / 95.0%
     - 90.0% / 95.0%
   * - logic cells
     - 31,226
     - 31,416
     - 37,406
   * - power on the workload
     - 37.02 mW
     - 37.07 mW
     - 42.49 mW
   * - IR drop, worse rail
     - 2.60%
     - 2.60%
     - 0.20%

Every own check and view check passed at every level, as in runs/22: scan
shift, the four-state run, idle to full-load power (12.6%, 12.6%, 11.8%),
gated flops (95.4%, 95.4%, 95.8%), latencies, outline, TopMetal2, decaps
(46,283 of 46,284 kept at ``nsg_s2``, one displaced by the change), the
hand-off SDC (1,144 port slacks within 0.1 ps) and the Liberty views (within
2.3 ps).

At a release the guard benches do not count, so the mutants that only they
catch count as misses, as do the two survivors that runs/21 proves
equivalent. The bars (85% and 70%) are met at every level.
