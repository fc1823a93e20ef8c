Trial: the rounding ECO on RTL and as a patch on the mapped base netlist
========================================================================

The ECO revision rounds each section's state write-back half to even at 16
bits and leaves the saturation as it is (the specification, section ECO).
Before RTL freeze the review asks for a trial synthesis and placed timing of
the ECO revision's loop (rows R10 and R12), for the ECO tried as a patch on
the mapped base netlist with its cost counted (rows S3 and C2), and for the
ties near full scale to be covered (row C3). We made the trial twice at one
section:

- first on the feed-stage RTL of commit 5b87670, against a netlist mapped
  from an earlier copy of it that differed only in the names of the
  feed-stage registers, so that patch and its proofs used three name aliases;
- then on the committed RTL with the carry-select write-back (commit
  ec9eaeb), against ``build/nsg/1_2_yosys.v``, which was mapped from exactly
  that RTL and needs no alias. A proof shows this netlist equivalent to the
  committed RTL on all 302 section registers.

RTL change
----------

Half an output LSB is added to each sum in bit 11 of a row where that bit is
known to be clear, so it costs no carry. The write-back then sees the sum
rounded half up, and a sum whose twelve fraction bits are all zero was an
exact tie. On a tie the low bit is cleared before the saturation, so 32767.5
gives 32767 and not 32766 (row C3).

- Sum 1 takes the half in its constant row, which the feed stage compresses
  with a 3:2 step. Only the feed-stage register bits 11 and 44 change, and the
  loop is untouched. Both trials did this.
- Sum 0 took the half, in the first trial, in bit 11 of the carry word of
  ``sum0_d``, at the fourth input of the compressor ``sum0_f``. In the second
  trial it goes into bit 11 of the input row ``input0``, which is clear and
  is the fourth input of ``sum0_d``. Without the feed stage (two or three
  sections) the same row joins the last 3:2 step, and sum 1's constant row
  joins ``sum1_d``.
- In the carry-select write-back the low twelve bits are added only for
  their carry, so the tie test does not reuse that adder. It uses the rule
  that ``s + c`` is zero modulo 2^12 exactly when ``s ^ c`` equals
  ``(s | c) << 1``, which needs no carry chain, and it clears bit 0 of the
  selected middle field before both saturations.

The change is ``eco/nsg_section.patch`` against ``rtl/nsg_section.sv``. The
bench change, ``eco/nsg_tb.patch``, applies to the committed bench without
fuzz. It sets ``ROUND_EVEN`` and adds the case ``lanes.write_back_ties``,
which finds seeds that put chosen samples in the first pair of a run, so that
sum 1 of section 0 is exactly 32767.5, 40000.5, 1234.5, 1235.5 and -1000.5
LSBs with ``a1 = -8064`` and the states at zero, and checks pair 0 at the
ports as well as against the model. With the second trial's patches::

    lanes.write_back_ties: sum 1 of 65535/2 LSBs gave 32767
    lanes.write_back_ties: sum 1 of 80001/2 LSBs gave 32767
    lanes.write_back_ties: sum 1 of 2469/2 LSBs gave 1234
    lanes.write_back_ties: sum 1 of 2471/2 LSBs gave 1236
    lanes.write_back_ties: sum 1 of -2001/2 LSBs gave -1000

Each bench run is ``signoff run signoff/nsg.toml --only design,bench -j 4``
in a copy of the checkout with the patches applied.

.. list-table::
   :header-rows: 1

   * - bench
     - first trial
     - second trial
   * - patched RTL and bench
     - PASS, 15 of 15 items
     - PASS, 15 of 15 items
   * - unpatched RTL with ``ROUND_EVEN = 1``
     - FAIL, 9 of 11 runs
     - FAIL, 9 of 11 runs (``workload.full_load``: dut ``f6d3``, model
       ``f6d4``)
   * - low bit cleared after the saturation
     - FAIL in ``lanes.write_back_ties`` only
     - FAIL in ``lanes.write_back_ties`` only: 32766 for 32767.5 and 40000.5

The last row shows again that the random runs never reach a tie near full
scale, so the directed case is needed. Its ties are all in sum 1. Ties of
sum 0 are met only in the random runs, and the proofs below cover both sums.

Patch on the mapped netlist
---------------------------

``eco/netlist_patch.py`` elaborates the base and ECO RTL into plain gates,
simulates them and the netlist on 4,096 vectors (half of them biased towards
0 or 1 so that exact ties come up), and finds every net by the value it
carries, so no generated name is used. Where the ECO changes a wire whose
inputs it does not change (the entry points), the loads of the matching net
move to new logic. Registers that still differ are rebuilt from the ECO
RTL's logic, reusing every net that the netlist has. The generic patch is
proved against the ECO RTL, and a counterexample is pinned into one vector
lane of the next round. The patch is then mapped to the kit with ABC (a
bounded ``&deepsyn`` and ``map -a``), spliced in, swept, and proved again.
The second trial::

    round 0: 5 entry points, 1 registers rebuilt, 109 generic cells, proof NOT EQUIVALENT (u_shaper.g_section[0].u_section.y1[0])
    round 1: 5 entry points, 2 registers rebuilt, 187 generic cells, proof EQUIVALENT
    mapped patch: proof EQUIVALENT
    cells added 126, removed 10, drivers with more loads 76

The entry points are the expected ones: sum bit 11 and carry bit 12 of
``sum0_d`` (three nets, one of them a second copy of the carry) and the D
nets of the feed-stage register bits 11 and 44. Everything downstream keeps
its gates and now carries the rounded value. The rebuilt registers are
``y0[0]`` and ``y1[0]``, which take the tie test and the cleared low bit.
Nearly all of the patch is the rebuilt D logic of ``y0[0]`` and ``y1[0]``
(174 of the 187 generic cells). The tie test needs the low bits of the final
carry-save pair of each sum, and the truncating netlist keeps no net for bits
0 to 4 of either, so these are rebuilt from earlier compressor levels, as row
S3 expected.

``eco/netlist_equiv.py`` proves the next-state functions of the registers
named ``u_shaper.g_section*`` with ``scan_en`` and ``scan_mode`` at 0, by a
miter of the netlist and the RTL cut at the registers and ABC's ``iprove``.

.. list-table::
   :header-rows: 1

   * - proof (second trial)
     - result
   * - patched netlist against the ECO RTL, 302 section registers
     - EQUIVALENT
   * - patched netlist against the ECO RTL, all 3,021 registers
     - EQUIVALENT (436 s in ABC, 9.4 min in all)
   * - base netlist against the committed RTL
     - EQUIVALENT
   * - base netlist against the ECO RTL
     - NOT EQUIVALENT, counterexample differs at ``feed_q[11]``
   * - netlist patched to the rounding that clears after the saturation,
       against the ECO RTL
     - NOT EQUIVALENT, counterexample differs at ``y1[0]``

The first trial gave the same four verdicts on its netlist, and its
whole-design proof took 258 s in ABC.

Cost and timing
---------------

Loop slack is the worst setup slack at the slow corner on ``5_gplace.odb``
from ``u_shaper.g_section*.u_section.y*`` to the same registers, with
placement parasitics and ideal clocks. Cells are the synthesis count with the
seven macros.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - loop slack (ns)
     - WNS ``clk_smp`` (ns)
   * - first trial, base (``build/exp-b``, the earlier copy)
     - 38,309
     - +0.478
     - +0.415
   * - first trial, base of commit 5b87670, same flow
     - 38,309
     - +0.713
     - +0.218
   * - first trial, ECO RTL, fresh synthesis
     - 39,085
     - +0.052
     - -1.443
   * - first trial, base netlist with its patch
     - 38,422
     - +0.471
     - +0.256
   * - second trial, base (commit ec9eaeb, ``build/exp-c2``)
     - 38,415
     - +0.841
     - -1.805
   * - second trial, ECO RTL, fresh synthesis (``build/eco-trial2``)
     - 38,613
     - +0.939
     - +0.196
   * - second trial, base netlist with its patch
       (``build/eco-trial2/patched``)
     - 38,531
     - +0.849
     - -0.283

``build/nsg/5_gplace.odb``, placed from the same netlist as ``build/exp-c2``
with 8 threads in place of 4, reads the same +0.841 ns and -1.805 ns, so a
placement of one netlist repeats. A different netlist is placed anew, and
the first trial saw 0.235 ns between two base netlists of the same cell
count. The fresh ECO synthesis (198 cells more than the base, 3,003 um2 more
area) and the patched netlist therefore show only that the loop still closes
at placement with the rounding in it. Their +0.098 and +0.008 ns against the
base are inside that scatter and are no measure of the patch. In the patched
placement ``y0[0]``, which takes the tie test, is the second worst loop
endpoint (+0.868 ns), and the worst is ``y0[11]`` (+0.849 ns). The design's
worst path of each placement lies outside the loop.

.. list-table::
   :header-rows: 1

   * - count
     - first trial
     - second trial
   * - cells added
     - 120
     - 126 (15 ``nand2``, 14 ``xnor2``, 14 ``o21ai``, 13 ``inv``, 12 ``nor2``,
       the rest small gates)
   * - cells removed
     - 7
     - 10 (gates left without loads by the rebuilt registers and the entry
       points, two of them buffers)
   * - drivers with more loads
     - 77, 7 of them flops
     - 76, 4 of them flops, which stay frozen
   * - of these, slack below 0.6 ns / 0.6 to 0.8 ns
     - 6 / 30 (placed base)
     - 0 / 0 on the placed base (lowest 0.841 ns), after the tree (lowest
       1.483 ns) and routed with extracted parasitics (lowest 0.932 ns)

By the first trial's rule, drivers under 0.8 ns of slack are the likely
resizes. The second trial has none, because the committed RTL leaves the loop
more slack and the flow holds it to the ECO's reserve during repair. The
estimate for the routed ECO is then 126 cells added and no resize, against
300, before legalization moves. The added loads and the tie logic on
``y0[0]`` and ``y1[0]`` were not timed on the routed database.

We also tried clearing the low bit after the final selection, gated by the
tie and the selected range test, with a step in the patch script that
corrects a rebuilt register by one gate from the old next state. It gave 120
cells added and 3 removed. The gain of six cells did not justify the extra
heuristic, whose second round failed the proof before a third held, so
neither was kept.

The runs, from the checkout root, with files lists of the committed RTL
(``BASE.f``) and of the patched copy (``ECO.f``)::

    python3 eco/netlist_patch.py --netlist build/nsg/1_2_yosys.v --base-rtl BASE.f --eco-rtl ECO.f \
        --out build/eco-trial2/netlist
    python3 eco/netlist_equiv.py --rtl ECO.f --netlist build/eco-trial2/netlist/patched.v \
        --out build/eco-trial2/equiv/patched_vs_eco
    make place BUILD=build/eco-trial2 RTL_LIST=ECO.f NUM_CORES=4

Open and unchecked
------------------

- The patch was applied to the synthesized netlist and placed from scratch.
  It was not applied to a placed or routed database, so legalization moves
  were not counted and the resize figure is an estimate from slack.
- The flow's scripts pin 8 threads whatever ``NUM_CORES`` says, so the
  placements of the second trial ran 8 threads.
- The directed tie case covers sum 1 only. Ties of sum 0 rest on the random
  runs and on the proofs.
- The ECO RTL was not run at two or three sections, where both halves go
  into other rows (row F1).
- The patch finds nets by simulated value. Random vectors missed the tie of
  sum 1, which only the proof's counterexample brought in (round 0 above). A
  rerun gave the same netlist byte for byte.
- Registers that reset to 1 are kept inverted in the netlist. The patch
  refuses to rebuild one, and none of the section's is affected.
- The patch logic is mapped with ABC's ``&deepsyn``, which stops after 1,000
  steps without a gain or after 300 s. A slower machine that hits the time
  limit can get a different patch, which the proof still checks.
