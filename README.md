# nsg: colored and impulsive noise synthesizer

`nsg` is the noise source of a powerline and automotive-bus test generator. It
delivers two 16-bit samples per 100 MHz clock (200 MS/s) to the DAC interface
block: Gaussian noise shaped by an all-pole section, plus impulsive noise from
a 16-state Markov chain that gates Middleton class-A draws, recorded bursts and
a mains-synchronous envelope. An AHB-Lite slave on a 50 MHz fabric clock holds
the configuration and loads the six SRAM tables. The block is built flat in
IHP SG13G2, so flat timing is the sign-off timing.

![routed block](doc/nsg_routed.png)

## Targets and results

The block is **not signed off**: the last whole sign-off run ended in SIGNOFF
FAIL on the electrical check, with every other check passing. Figures come from
that run (`make signoff` on the layout built by commit `601dacf`, record in
`runs/signoff.csv`) unless a row names another run.

| target | specification | measured | from |
|---|---|---|---|
| stream rate | 200 MS/s | 200.0 MS/s | bench `test=workload` |
| start / band-step / mains latency | at most 12, fixed (10 / 6 / 8) | 10 / 6 / 8 clocks | bench `test=latency` |
| output against the reference model | bit-exact | 11 of 11 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| coverage | 90% of lines and branches | 99.3% / 97.4% | sign-off `coverage` |
| mutants caught | 85% and 70% | 93% / 90%, 4 survivors (runs/03) | sign-off `mutants` |
| logic cells | about 30,000 | 31,222 | sign-off `size` |
| outline | 54% start, 1.5:1 | 53.99%, 1.504, core 1671.36 x 1111.32 um | `check-outline` |
| setup, slow corner, both modes | slack at least 0 | +0.083 ns | sign-off `slack` |
| hold, slow and fast, both modes | slack at least 0 | +0.030 ns | sign-off `slack` |
| slew, capacitance, fanout | Liberty and SDC limits | **21 slew and up to 6 capacitance pins over** | sign-off `electrical` (pending) |
| DRC, LVS, antenna | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| static IR drop | at most 3% per rail | 2.25% (27.0 mV) | sign-off `ir` |
| power on the workload | | 36.8 mW, 6.6 mW of it in SRAMs | sign-off `power` |
| idle / full-load standard-cell power | at most 15% | 12.9% (3.906 / 30.205 mW) | `check-power` |
| flops behind clock gates | at least 90% | 95.3% (2843 of 2982) | `check-gating` |
| scan shift through 8 chains | every chain | pass, 294 to 399 flops a chain | `check-scan` |
| control outputs after reset | never unknown | pass | `check-xprop` |
| TopMetal2 | nothing drawn | nothing | `check-topmetal2` |
| section loop logic | at most 7.0 ns (1.5 ns kept for the ECO) | about 9.5 ns after placement, met by repair and the routed ECO | runs/04, runs/05 (pending) |

## Status

Closed: the specification, interface and review table, the reference model,
the RTL at one section (chosen from the first synthesis, runs/01), the
testbench, the constraints for both modes, the flow from synthesis to GDS and
hand-off views, and one whole sign-off run with the project's own checks.

Open (each in `signoff/pending`): the electrical misses left after the routed
timing ECO, the section loop's 7.0 ns budget, and the trial of the rounding
ECO as a patch on the mapped netlist. RTL freeze is not declared, because the
loop budget calls for one more RTL change (runs/05). The ECO revision has not
been started.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, which alone
decides what is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test that `.ci/run` calls: lock, design, bench, coverage and mutants, the flow through global placement with the floorplan and constraint checks, and the early sign-off of the placed database |
| `make signoff` | every stage from a clean checkout to GDS and the hand-off views, the whole sign-off run and the project's own checks; it takes about an hour |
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
