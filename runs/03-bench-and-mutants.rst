Bench, coverage and mutants
===========================

The eleven bench runs, coverage and mutants were run by the sign-off command
on the RTL at one section (``signoff run signoff/nsg.toml --only
lock,design,bench,coverage,mutants``, from a clean clone as CI runs it)::

    PASS  bench        15 of 15 items passed, 32 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  mutants      2 of 2 items passed, 111 s
    figures: bench_start_latency=10 bench_band_step_latency=6 bench_mains_latency=8 ... bench_stream_msps=200

Before the bench was strengthened, 24 of 30 mutants of the general draw were
caught, below the bar of 26. The fixes were a walk of every address bit of
every table, a run after each sample reset with no mains crossing,
coefficient words with a zero shift, random bus contents outside their
transfer phases, and a sweep of every inverse-CDF segment on every lane.

Gate-level simulation of every run on the synthesized netlist and on the
placed netlist (``--only gatesim,equiv -D stage=7_dplace``) first failed in
the new case ``envelope.whole_cycle``::

    fail synth/test=envelope: fails from seed1, seed2, seed3, ones: ... MISMATCH [envelope.whole_cycle]
        cycle 4015: output differs from the model (dut valid 1 data 1993 0cc9, model valid 1 data 0000 0000)

Gate-level runs start with random memory contents, and the case visited
envelope entries that it had not written. The bench now writes every entry
that the case visits, and the rerun passed (``gatesim 22 of 22 items
passed``). Equivalence of the placed netlist with the synthesized one passed
(``equiv 6 of 6``).

Surviving mutants
-----------------

Four mutants survive, each within the bars. We examined each and found no
port behaviour that tells it from the design, so no test can catch it:

- ``u_burst.ram_rst_n`` stuck at 1: the burst macro's control flops follow
  their access inputs on the first clock of the reset anyway, because the
  impulse gate stays open while in reset.
- ``u_cdc.config_arm`` never reset: control arms only on ``config_update``,
  and the automatic commit after a sample reset carries the cleared bit with
  its own update.
- ``u_cdc.u_wdata_gate`` enable inverted: the held write data are then taken
  in every other cycle, but an AHB-Lite master holds ``HWDATA`` through the
  wait states until the sample domain has captured the request.
- ``u_shaper.table_access`` stuck at 1 in the read-select register: the select
  then follows every cycle, but control holds the read data from the cycle in
  which the access is answered.

This is reasoning, not a proof. The mutation check's own equivalence proof
did not decide them.
