Release 1.1
===========

Release 1.1 is commit 39fdf9e. From an empty build folder on that commit,
``make signoff SIGNOFF_FLAGS=--release`` gave SIGNOFF PASS at ``nsg``,
``nsg_eco`` and ``nsg_s2`` with the release bars and nothing pending, and
every own check and view check passed at all three levels.

How the run was made
--------------------

A new clone of the repository at commit 39fdf9e, with ``build/`` linked to an
empty folder, ran::

    make signoff SIGNOFF_FLAGS=--release

The commit differs from the release 1.1 attempt of runs/16 (commit 42f6206)
in the balanced clock split of the derivative's timing ECO (c7639b6), the
renewed record rows of the bench window times, the records, and an empty
``signoff/pending``. The whole run took 103.5 minutes of wall time (827
minutes of CPU), with the base and its ECO revision built beside the
derivative. The derivative's flow took 69 minutes, 30 of them in detailed
routing.

Verdicts
--------

::

    SIGNOFF PASS nsg: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS nsg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_s2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each report holds ``"release": true``. The record comparison passed at every
level (23, 24 and 23 items), so the renewed bench window times and the
derivative's first rows held.

The base's and the ECO revision's final DEFs are byte for byte those of
release 1.0 (``cmp`` against the release 1.0 build).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``nsg``
     - ``nsg_eco``
     - ``nsg_s2``
   * - logic cells
     - 31,257
     - 31,437
     - 37,522
   * - setup slack, slow corner (ns)
     - +0.015
     - +0.015
     - +0.464
   * - hold slack, worst corner (ns)
     - +0.019
     - +0.020
     - +0.023
   * - static IR drop
     - 2.60%
     - 2.60%
     - 0.20%
   * - power on the workload (mW)
     - 37.02
     - 37.07
     - 42.49
   * - mutants at the release, own bench (all, control)
     - 93.3%, 95.0%
     - 93.3%, 95.0%
     - 90.0%, 95.0%
   * - lines, branches
     - 99.4%, 97.5%
     - 99.4%, 97.5%
     - 99.4%, 97.5%
   * - DRC, LVS, antenna
     - clean
     - clean
     - clean

The derivative's hold miss of runs/14 is gone: the fast-corner hold slack is
+0.023 ns in both modes, as on the copy of the earlier route. The timing ECO
split 5 nets over the fanout limit and put back 46,284 decaps (539,416 um2),
one more than in runs/14. After it, the worst logic into the section states
from any start point reads 6.83 ns into section 0 and 6.62 ns into section 1
without the derate, both from the states themselves, within the 7.0 ns
budget that keeps the 1.5 ns reserve.

Own checks and view checks
--------------------------

::

    PASS scan: 8 chains of 294 to 469 flops each shift their pattern out after exactly their length
    PASS power: idle 4.235 mW over full load 35.952 mW of standard cells is 11.8%, at most 15%
    PASS gating: 3256 of 3399 flops (95.8%) behind sg13g2_slgcp_1 in build/nsg_s2/final.odb
    PASS latency: start 12 (specified 12), band_step 6 (specified 6), mains 8 (specified 8) clocks
    PASS outline: utilization 53.99% (target 54.0%) and aspect 1.4996 (target 1.50)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.3, typ -1.7, fast -1.5 ps

The lines above are the derivative's. At the base and the ECO revision the
scan, four-state, power (12.6%), gating (95.4%), latency (10, 6 and 8),
outline, TopMetal2, hand-off SDC (within 0.1 ps) and Liberty view (within
1.9 ps) checks passed as well.

What the run does not cover
---------------------------

- ``runs/signoff.csv`` gets no row from a release run, since ``--release``
  compares with the record and does not write it.
- The band-step window cases added after this commit (design review, section
  Band-step window probe) were not part of this run.
