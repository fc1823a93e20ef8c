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

Figures are from commit `LAST_COMMIT` unless a row names another run. Nothing
is signed off yet.

| target | specification | measured | run |
|---|---|---|---|
| stream rate | 200 MS/s | 200.0 MS/s (`bench_stream_msps`) | bench `test=workload` |
| start latency | at most 12, fixed | 10 clocks | bench `test=latency` |
| band-step latency | at most 12, fixed | 6 clocks | bench `test=latency` |
| mains latency | at most 12, fixed | 8 clocks | bench `test=latency` |
| bench against the model | bit-exact | 11 of 11 runs pass | `signoff --only bench` |
| coverage | 90% lines and branches | passes | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | passes, 4 survivors listed | `signoff --only mutants` |
| logic cells | about 30,000 | 31,143 at first synthesis | runs/01 |
| outline | 54% start, 1.5:1 | 53.99%, 1.504 (1671.36 x 1111.32 um core) | runs/02 |
| setup, slow corner | slack at least 0 | not yet routed | |
| hold, slow and fast | slack at least 0 | not yet routed | |
| static IR drop | at most 3% per rail | not yet measured | |
| idle power / full load | at most 15% | not yet measured | |
| gated flops | at least 90% | 95.3% on the synthesized netlist | |

## Status

Closed: the specification, interface and review table, the reference model,
the full RTL at one section, the testbench (bit-exact against the model in
every run, with coverage and mutants), the constraints for both modes, and the
flow through detailed placement with its floorplan and scan checks.

Open: the clock tree, routing, GDS and the whole sign-off run, the project's
own sign-off scripts on the final netlist, RTL freeze, and the ECO revision.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, which decides
what is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP SG13G2
kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test, as `.ci/run` calls it: lock, design, bench, coverage and mutants, the flow through global placement with the floorplan and constraint checks, and the early sign-off of the placed database |
| `make dplace` | synthesis and every stage through detailed placement, each redone only when its inputs change |
| `make check-dplace` | the floorplan and scan-chain check on the placed database |

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: function, timing of every event, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, registers, tables, and the outcome of colliding requests
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and the records of the runs that decided something
