Proofs of the two surviving mutants
===================================

Two mutants have survived every level's bench since the first mutant runs:
``u_cdc.config_arm`` never reset (``rtl/nsg_cdc.sv``) and
``u_shaper.table_access`` stuck at 1 as the load condition of the read select
(``rtl/nsg_shaper.sv``). Sign-off's own analysis gives up on a design of this
size after about a minute, and the design review (row E4) argued both
equivalent at the ports without a proof. ``make mutant-proofs`` now proves
them, at one and at two sections, on the RTL of the commit that adds this
record.

Method
------

Each mutant is a patch in ``tests/cases/mutants`` applied to a copy of
``rtl/``. ``formal/mutant_miter.tcl`` reads the original and the mutant with
Yosys, flattens both and joins them in a miter that compares every output
port and every input pin of every SRAM macro in every step. The macros are
cut: their outputs are inputs shared by both copies. ``clk_smp``, ``clk_fab``
and every gated clock are sampled on one global step (``clk2fflogic``), so
any order of the two clocks' edges is covered. ABC's ``dprove`` decides each
miter, single-threaded, with a limit of 30 minutes. A time-out, an undecided
result or a counterexample prints FAIL, and the target fails.

The bench of the miter (``formal/mutant_bench.v``) holds scan at 0, leaves
every AHB and sequencer input free, asserts both resets from the first step,
and holds every later assertion for at least the specification's minimum
length (16 ``clk_smp`` and 8 ``clk_fab`` edges), with release at any step
after that. Registers without a reset start free but equal in both copies,
and the mutant's ``config_arm`` starts from a free value of its own.

``config_arm`` never reset ended undecided on the whole block after 625 s, so
its proof has three steps, each a ``dprove`` of its own:

1. the block equals itself with ``u_ctrl`` reading ``config_arm &
   config_update`` (``formal/config_arm_read_masked.patch``);
2. the same holds for the mutated block;
3. ``nsg_cdc`` and its mutant give the same outputs under free inputs and
   resets, with ``config_arm`` compared only as ``config_update &
   config_arm`` (``formal/cdc_probe.sv``).

The step from these three to the block rests on one fact that was read in
``rtl/nsg.sv`` and not checked by a tool: the ``config_arm`` net runs from
``u_cdc`` to ``u_ctrl`` and nowhere else.

Results
-------

``make mutant-proofs`` (four proofs side by side, one core each)::

    PASS mutant table_access_stuck level 1: equivalent at the ports (ABC dprove, block miter, 300 s)
    PASS mutant config_arm_no_reset level 1: equivalent at the ports (ABC dprove in three steps, masked read of the block and of the mutant, then nsg_cdc, 351 s)
    PASS mutant table_access_stuck level 2: equivalent at the ports (ABC dprove, block miter, 373 s)
    PASS mutant config_arm_no_reset level 2: equivalent at the ports (ABC dprove in three steps, masked read of the block and of the mutant, then nsg_cdc, 559 s)

The target took 9 min 20 s (27.1 CPU-minutes).

The proofs are seen to fail on a mutant that is not equivalent. ``make
mutant-proofs-case`` inverts the half select of the coefficient read port
(``high_q`` loads ``~table_high``), and passes only when that proof ends in a
counterexample (3 min 20 s)::

    FAIL mutant high_select_inverted level 1: counterexample, Output 0 of miter ".../miter" was asserted in frame 63. (199 s)

Step 3 of the ``config_arm`` proof was also seen to fail by hand, on
``config_arm <= ~reg_arm`` (a counterexample in frame 45). That case is not a
make target.

What the proofs depend on
-------------------------

With resets of any length, one-step pulses included, ``table_access`` stuck
at 1 is not equivalent. PDR found a counterexample in frame 116 in which short
resets let a new table request change the table id while a coefficient read
was still in its pipeline, and ``ahb_hrdata`` differed. Once every reset was
held for its specified minimum length the proof held, with the clocks still
free. The equivalence of E4 therefore rests on the specification's minimum
reset lengths, which the integration notes ask the chip to keep.

Not covered: scan mode, metastability, glitches and delays, the contents and
timing of the SRAMs (cut), X values of the RTL (read as 0 in both copies), the
ECO revision's RTL, and any second engine. The mutants still count as
survivors in sign-off's own ``mutants`` check, whose bars the benches meet
without them.
