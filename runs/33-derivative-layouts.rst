Derivative layouts with the lane anchors, mutant proofs
=======================================================

The derivative's layouts of runs/32 were made before the lane anchors of
commit ``215069b``. This record covers the layouts of both derivative levels
at the current stage scripts, the base's stages run again at the current
commit, and the proofs of the surviving mutants.

Base
----

``make spare-views`` ran at commit ``cdb1eb4``, whose placement script has
the lane anchors, and repeated every stage of the base from placement on.
Each database that was compared equalled that of the build of commit
``965f43a``, from which the base and ``nsg_eco`` were signed off in runs/32
(SHA-256)::

    b72b6f51...5b15dd6  build/nsg/5_gplace.odb     equal
    be1bfd17...cf2f1cf  build/nsg/7_dplace.odb     equal
    fc264c64...848acbb  build/nsg/8_cts.odb        equal
    1adf435d...367d06a  build/nsg/final.def        equal
    72a7e1ad...04def26  build/nsg_spare/final.def  equal

So the sign-off runs, own checks and view checks of runs/32 stand for the
base at this commit, and ``nsg_eco``, a patch on the spare stage's database,
was not built again. The global-route script changed afterwards (below) in a
branch that the base does not take, since its incremental route after repair
ends without overflow; the base's stages were not run again after that
change.

Derivative: global route
------------------------

The derivative's global route after repair stopped::

    [ERROR GRT-0116] Global routing finished with congestion.
    Error: grt.tcl, 32 grt: GRT-0116, database in build/nsg_s2/9_grt_failed.odb

The first route of the stage had no overflow (50.8% of Metal2, 26.9% over
all layers). Repair then inserted 459 buffers and resized 564 cells for
setup and 10 hold buffers over 951 hold endpoints, most of them scan paths
(``SCD`` and ``SCE`` pins), and its repeated incremental routes took most of
the stage's 3466 s. The incremental route after the last legalization failed.
A full global route of the failed database, with the stage's layer
adjustments, routed every net without overflow::

    Total          1139251        312844           27.46%             0 /  0 /  0

So the failure lies in the incremental router, which reroutes only the
touched nets, and not in the placement. Since commit ``2efdc35`` the stage
writes a checkpoint (``9_grt_repaired.odb``) after repair and legalization,
routes every net again where the incremental route fails, and ``make
grt-resume`` finishes a stage from its checkpoint with that full route. The
derivative's database of this run was finished by ``make s2-grt-resume``
from the failed database, which the old stage had written after the same
repair and legalization, copied to the checkpoint's name. The in-session
branch of the new stage, a full route after a failed incremental one, was not
run here.

Derivative: route, timing ECO and spares
----------------------------------------

The flow's own figures, with the scan enable free (``make s2-spare-route``
and ``make s2-spare-views`` after ``make s2-grt-resume``):

.. list-table::
   :header-rows: 1

   * - stage
     - ``nsg_s2``
   * - global route, after repair: ``clk_smp`` WNS
     - -0.555 ns (67 endpoints), overflow 0
   * - detailed route, extracted: ``clk_smp`` WNS / hold
     - +0.299 / -0.132 ns (5 hold endpoints)
   * - timing ECO: ``clk_smp`` WNS / hold
     - -0.133 / +0.036 ns; 31 cells added, resized or moved
   * - section loop, without the derate
     - 6.772 ns
   * - stage times: global route, resume, detailed route, timing ECO
     - 3466 s (stopped), 150 s, 3430 s, 3979 s
   * - spares
     - 47 clusters, 783 cells, 31 flops, 16 clusters without a flop, 945
       decaps displaced; 46,054 nets held with their wires, 78 routed; spare
       stage worst setup -0.108 ns, hold +0.036 ns (the flow's figures)

No clock leaf is excluded by name at the derivative any more, since the
excluded leaf was named from the layout before the anchors, and the spare
route passed without one. Sign-off's goal ``spare_cells_added`` is 689 (783
less each cluster's tiehi and antenna cell).

The rounding patch on this database added 247 cells and removed 21 (``make
s2-rounding-patch``). Its frozen exceptions in the rounding revision's
sign-off file are still those of the patch of runs/32, so they must be
renewed from ``build/nsg_s2_eco/patch/edits.tcl`` before its placement check.

Not run
-------

The session ended its runs before these were done:

- ``signoff run signoff/nsg_s2.toml -j 5 --record`` on the layout above was
  started and stopped before its end; it had passed ``design``, ``size``,
  ``structure`` and ``mutants`` (control 85.0% by the design's own bench,
  survivors 101 and 106 as before).
- The own checks and view checks of ``nsg_s2`` at this layout.
- The rounding revision's placement, check, route, repair, views, sign-off,
  own checks and view checks.

Mutant proofs
-------------

The new control survivor ``u_cdc.commit_req_q is never reset`` had no proof
(no verdict in 1800 s on the block miter, runs/32). It differs from the RTL
only in ``nsg_cdc``, so its miter now compares the outputs of ``nsg_cdc``,
``rst_commit_n`` included, with every other input of the unit free. The
proofs, one core each, on miters of the crossing unit::

    resets free after power-up:                            counterexample, frame 63 (15 s)
    fabric reset held to its length, sample resets free:   counterexample, frame 90 (38 s)
    both resets held, clock ratio free:                    counterexample, frame 82 (101 s)
    both resets held, clocks at their rated ratio:         PASS, 98 s (level 1), 94 s (level 2)

The counterexamples were simulated over the miter's AIGER with the witness.
In the third, after the commit reset has cleared the RTL's toggle, ``clk_fab``
stalls for ten ``clk_smp`` rising edges, so the mutant's toggle, which clears
only at the next ``clk_fab`` edge, stays high while the sample domain runs,
and the two copies' request and acknowledge toggles disagree when the fabric
reset ends. The rated clocks (100 and 50 MHz, asynchronous) allow one to three
``clk_smp`` rising edges in a ``clk_fab`` period, which excludes such a stall.
The bench's clock generator for that miter (``formal/mutant_clocks.v``)
enforces that bound. The bad case for the same miter takes the fabric-running
gate off the configuration capture, and ends in a counterexample as it must::

    FAIL mutant capture_ungated level 1: counterexample, Output 0 of miter ... was asserted in frame 47. (89 s)

The two-section proof of ``table_access_stuck`` ended undecided at ABC's
default global conflict limit of induction (runs/32). With a limit of
50,000,000 it passed (1590 s in a trial, 1414 s in ``make mutant-proofs``).
A trial with the induction depth lowered to one instead stayed in PDR and gave
no verdict within 2400 s. The limit is now set for every proof, with a
time-out of 3600 s.

A first run of the level-1 ``config_arm`` proof after these changes ended
undecided at the default limit (1131 s), and again ran over 40 minutes in
PDR with the raised limit, where it had passed in 206 s in runs/32. Its block
miter had changed, because the rated clock generator had been added to the
file of the block's reset bench. With the generator in a file of its own the
block miter equals that of runs/32 again (SHA-256 ``ceebbcbd...``).

``make mutant-proofs`` with the separate clock file gave::

    PASS mutant table_access_stuck level 1: equivalent at the ports (ABC dprove, block miter, 367 s)
    PASS mutant commit_request_no_reset level 1: equivalent at the outputs of nsg_cdc (ABC dprove, cdc_rated miter, 90 s)
    PASS mutant config_arm_no_reset level 1: equivalent at the ports (ABC dprove in three steps, ..., 531 s)
    PASS mutant commit_request_no_reset level 2: equivalent at the outputs of nsg_cdc (ABC dprove, cdc_rated miter, 89 s)
    PASS mutant config_arm_no_reset level 2: equivalent at the ports (ABC dprove in three steps, ..., 993 s)
    FAIL mutant table_access_stuck level 2: no verdict within 3600 s

So ``make mutant-proofs`` still fails. The two-section ``table_access_stuck``
proof passed twice on the miter built while the clock generator was in the
block's bench file (1590 and 1414 s) and gave no verdict on the miter of
runs/32, even at the raised limit; the proofs of these block miters depend
on the miter's construction order, and this one stays open.
``make mutant-proofs-case`` was not run after the changes; the
``capture_ungated`` case above was run by hand with the same command.

CI
--

``.ci/run`` on a fresh clone of commit ``1741b58`` with an empty home folder
passed in 1731 s, at a lower priority while the derivative's timing ECO and
the mutant proofs shared the machine.
