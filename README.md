# nsg: colored and impulsive noise synthesizer

`nsg` is the noise source of a powerline and automotive-bus test generator. It
delivers two 16-bit samples per 100 MHz clock (200 MS/s) to the DAC interface
block: Gaussian noise shaped by a cascade of all-pole sections, plus impulsive
noise from a 16-state Markov chain that gates Middleton class-A draws, recorded
bursts and a mains-synchronous envelope. An AHB-Lite slave on a 50 MHz fabric
clock holds the configuration and loads the six SRAM tables. The block is
built flat in IHP SG13G2.

Layout picture and results: not yet (see Status).

## Status

Work in progress. Nothing is signed off.

## Using the repository

Required tools: the `signoff` command (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test: lock, design and bench checks, mutants, and the flow through global placement with its checks |
| `make signoff` | every stage from a clean checkout to GDS, the whole sign-off run and the project's own checks |

`build/` holds every generated file and is never committed.

## Documents

- `doc/specification.rst`: function, timing of every event, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, registers, tables, and the outcome of colliding requests
- `doc/integration.rst`: what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and the records of the runs that decided something
