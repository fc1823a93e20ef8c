Release 1.3 and CI with four levels
===================================

CI with four levels
-------------------

``make ci`` now runs four levels side by side, each as one background job:
the function checks of the sign-off command at every level, the flow through
global placement with its own checks at the base and the derivative, the
early sign-off of the placed base and of the synthesized ``nsg_eco``,
``nsg_s2`` and ``nsg_s2_eco``. ``nsg_s2_eco`` adds its function checks and the
early sign-off of its synthesized netlist, beside the others.

A fresh clone of commit ``dbb94ea`` with an empty home folder and an empty
build folder ran ``.ci/run`` in 12 minutes 52 seconds. No sign-off ran beside
it; the own checks of the development layout of ``nsg_s2_eco`` (four threads)
shared the machine for about its first eight minutes::

    == nsg_s2_eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 308 s
    PASS  sdc          21 of 21 items passed, 32 s
    ci: 772 s
    CI PASS: function at every level, flow through global placement at both layouts, early sign-off

A fresh clone of commit ``272b507``, which records this release, ran it
again with the machine idle in 12 minutes 30 seconds (``ci: 750 s``), with
every level's function checks and early sign-off passing. With three levels
it took 12.8 minutes on an idle machine (runs/22), so the fourth level's job
runs within the time of the others and CI stays inside the 20-minute aim.

Release 1.3
-----------

Release 1.3 is commit ``73eff42``. It was cloned afresh, given an empty build
folder and built and signed off with ``make signoff SIGNOFF_FLAGS=--release``.
The run rebuilds the release 1.1 layouts from the released RTL, makes the
band-step window change on both, makes the rounding ECO on the changed base
and on the changed derivative, and runs the whole sign-off of the four levels
with the release bars, the own checks and the view checks. It ends by
comparing the three levels that release 1.3 leaves unchanged with their
release 1.2 digests. ``signoff/pending`` was empty::

    SIGNOFF PASS nsg: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_s2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_s2_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS digest: build/nsg_window/final.def of nsg_window equals the released DEF (SHA-256 2f631b0d141bc6299e363830bb277ac20ab05a4f524612866130e8c7d1994906)
    PASS digest: build/nsg_eco/final.def of nsg_eco equals the released DEF (SHA-256 ce03ab4f2614baa6b4503661b84b846ec2892dee898da6aecad56b2e6fe068d1)
    PASS digest: build/nsg_s2_window/final.def of nsg_s2_window equals the released DEF (SHA-256 dd211433a7ccf477ff0e4a44c3eb92b25ac188701fa9a3a75c50192848b2eaa7)
    exit 0 after 10567 s

``record`` passed at every level (24 of 24 items), ``nsg_s2_eco`` against
the rows of runs/24. Every own check and view check passed at every level;
those of ``nsg_s2_eco`` gave the lines of runs/24 again, among them::

    PASS power: idle 4.236 mW over full load 36.070 mW of standard cells is 11.7%, at most 15% (...)
    PASS decaps: 45964 decaps of 535722 um2 in the final layout, 46283 of 539403 um2 at the start, 319 displaced by new cells

The stage logs of ``nsg_s2_eco`` gave the patch, placement, antenna and
repair lines and the loop figures of runs/24 unchanged: 242 cells added and
20 removed, 51 decaps taken out for 2 diodes, one buffer for the clear
register's two patch loads, section 0's states at 7.709 ns without the
derate.

The run took 176.1 minutes, against 123.6 for release 1.2. The rounding
revision's stages and sign-off follow the derivative's window change on the
longest path, and most stages ran slower than in the release 1.2 run (global
placement of the base 219 s against 87 s, the derivative's tree 571 s against
290 s) on the same settings and thread counts.

Final DEF of nsg_s2_eco
-----------------------

The release's ``nsg_s2_eco`` DEF is not byte for byte that of runs/24. The two
differ in the wires of one net, the output of the repair buffer
(``eco_load_net``), which the router took along a slightly different path: 8
lines of the DEF. Every cell and every other wire is the same, and sign-off's
figures moved in the seventh digit (power 42.60423 against 42.60418 mW, wire
length 2,221,746.6 against 2,221,747.4 um). The start DEF was equal in both
builds, but the start databases already differed in their bytes, and so did
the placed ones. What in the database steers the router differently was not
found. The figures of the README come from this run.
