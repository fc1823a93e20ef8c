# nsg: colored and impulsive noise synthesizer

`nsg` is the noise source of a powerline and automotive-bus test generator. It
delivers two 16-bit samples per 100 MHz clock (200 MS/s) to the DAC interface
block: Gaussian noise shaped by an all-pole section, plus impulsive noise from
a 16-state Markov chain that gates Middleton class-A draws, recorded bursts and
a mains-synchronous envelope. An AHB-Lite slave on a 50 MHz fabric clock holds
the configuration and loads the six SRAM tables. The block is built flat in
IHP SG13G2, so flat timing is the sign-off timing.

![placed cells by unit, macros by role](doc/nsg_layout.png)

## Targets and results

The base revision is **signed off**: the whole run of `make signoff` on the
layout of commit `c48b564` ended in SIGNOFF PASS, and every own check passed.
Figures come from that run (record in `runs/signoff.csv`, runs/07) unless a row
names another run. The ECO revision has not been started.

| target | specification | measured | from |
|---|---|---|---|
| stream rate | 200 MS/s | 200.0 MS/s | bench `test=workload` |
| start / band-step / mains latency | at most 12, fixed (10 / 6 / 8) | 10 / 6 / 8 clocks | bench `test=latency` |
| output against the reference model | bit-exact | 11 of 11 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 99.4% / 97.5% | sign-off `coverage` |
| mutants caught | 85% and 70% | 93% / 90%, 4 survivors (runs/03) | sign-off `mutants` |
| logic cells | about 30,000 | 31,257 | sign-off `size` |
| outline | 54% start, 1.5:1 | 54.00%, 1.496, core 1668.48 x 1115.10 um | `check-outline` |
| setup, slow corner, both modes | slack at least 0 | +0.015 ns | sign-off `slack` |
| hold, slow and fast, both modes | slack at least 0 | +0.019 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | sign-off `electrical` |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| static IR drop | at most 3% per rail | 2.60% (31.2 mV) | sign-off `ir` |
| power on the workload | | 37.0 mW, 6.6 mW of it in SRAMs | sign-off `power` |
| idle / full-load standard-cell power | at most 15% | 12.6% (3.822 / 30.446 mW) | `check-power` |
| flops behind clock gates | at least 90% | 95.4% (2883 of 3021) | `check-gating` |
| scan shift through 8 chains | every chain | pass, 294 to 406 flops a chain | `check-scan` |
| control outputs after reset | never unknown | pass | `check-xprop` |
| TopMetal2 | nothing drawn | nothing | `check-topmetal2` |
| section loop logic | at most 7.0 ns (1.5 ns kept for the ECO) | 6.82 ns without the derate (7.16 ns with it), +1.76 ns of slack against the period, routed and extracted | flow, routed timing ECO stage, and the same on sign-off's parasitics (runs/06) |
| rounding ECO as a patch on the mapped netlist | at most 300 cells added, resized or moved | 126 cells added, 10 removed, no resize expected; moves not yet counted | runs/08 |

## Status

Closed: the specification, interface and review table, the reference model,
the RTL at one section (chosen from the first synthesis, runs/01), the
testbench, the constraints for both modes, the flow from synthesis to GDS and
hand-off views, and the whole sign-off run with the project's own checks.

RTL freeze is declared at commit `ec9eaeb`: the RTL in `rtl/` is frozen, and a
change to it needs a reason from a report, a review or a failing test. The
outline from the plan's rule at this RTL (0.4311 mm2 of standard cells at the
floorplan and 0.5736 mm2 of macros, at 54% and 1.5:1) is a core of
1668.48 x 1115.10 um (1,860,522 um2) and a die of 1688.64 x 1137.78 um
(1,921,301 um2).

Open: the ECO revision. Its RTL and bench patches and the netlist patch trial
are in `eco/` (`make eco-trial`, runs/08), but the patch has not been applied
to the routed database, it has no sign-off configuration with a `[frozen]`
table yet, and the cells that legalization moves are counted only by that run.
`signoff/pending` has no row: nothing of the base revision fails.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, which alone
decides what is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test that `.ci/run` calls: lock, design, bench, coverage and mutants, the flow through global placement with the floorplan and constraint checks, and the early sign-off of the placed database |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run and the project's own checks; it takes about an hour (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco-trial` | the rounding ECO's patches applied to a copy, its bench, and the patch on the mapped base netlist with its equivalence proof |
| `make dplace`, `make route`, `make gds`, `make views` | the flow up to a stage, each stage redone only when the content of its inputs changes |
| `make checks` | the project's own checks (scan shift, four-state run, power ratio, gated flops, latencies, outline, TopMetal2) |
| `make check-cases` | each own check on its bad and clean inputs under `tests/cases` |

`build/` holds every generated file and is never committed. The hand-off
views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) are written to
`build/nsg/views/`.

## Documents

- `doc/specification.rst`: function, timing of every event, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, registers, tables, and the outcome of colliding requests
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and the records of the runs that decided something
