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

**Release 1.0 is commit `654718d`.** Its flow stages were built from an empty
build folder at commit `c68a3af` and its views at `654718d`, where
`make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at `nsg` and at
`nsg_eco` with the release bars and nothing pending, and the seven own checks
of the targets and the two view checks passed on both final netlists (runs/11).
Both revisions are signed off. The two-section derivative `nsg_s2` is being
built; its status is under Status. The base layout is the one of commit `c48b564`
(RTL frozen at `ec9eaeb`), and the ECO revision is that layout with the
rounding patch (runs/09). The figures below come from the release run.

| target | specification | base `nsg` | ECO `nsg_eco` | from |
|---|---|---|---|---|
| state write-back | truncation (base), round half to even (ECO) | truncation | round half to even | bench, `lanes.write_back_ties*` |
| stream rate | 200 MS/s | 200.0 MS/s | 200.0 MS/s | bench `test=workload` |
| start / band-step / mains latency | at most 12, fixed (10 / 6 / 8) | 10 / 6 / 8 clocks | 10 / 6 / 8 clocks | bench `test=latency`, `check-latency` |
| output against the reference model | bit-exact | 11 of 11 runs, RTL and both netlists | 11 of 11 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| ECO proved against its RTL | equivalent | | equivalent, and to the ECO RTL synthesized afresh | sign-off `rtl`, `equiv` |
| coverage | 90% of lines and branches | 99.4% / 97.5% | 99.4% / 97.5% | sign-off `coverage` |
| mutants caught | 85% and 70% | 93.3% / 95.0% at a release, 96.7% with the extra run | the same | sign-off `mutants` |
| logic cells | about 30,000 | 31,257 | 31,437 | sign-off `size` |
| ECO cells added, resized or moved | at most 300 | | 126 + 0 + 0 (9 removed) | sign-off `frozen`, goal `eco_cells_changed` |
| clock tree, macros, pins, flops | frozen in the ECO | | unchanged, no start cell moved | sign-off `frozen` |
| outline | 54% start, 1.5:1 | 54.00%, 1.496, die 1688.64 x 1137.78 um | the same | `check-outline`, goal `die_area_um2` |
| setup, slow corner, both modes | slack at least 0 | +0.015 ns | +0.015 ns | sign-off `slack` |
| hold, slow and fast, both modes | slack at least 0 | +0.019 ns | +0.020 ns | sign-off `slack` |
| section loop logic, routed | 7.0 ns, 1.5 ns kept for the ECO | 6.82 ns (7.16 with the derate) | 7.81 ns (8.20 with the derate) | flow and sign-off parasitics (runs/06, runs/09) |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | sign-off `electrical` |
| DRC, LVS, antenna | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| static IR drop | at most 3% per rail | 2.60% (31.2 mV) | 2.60% (31.2 mV) | sign-off `ir` |
| power on the workload | | 37.0 mW | 37.1 mW | sign-off `power` |
| idle / full-load standard-cell power | at most 15% | 12.6% (3.822 / 30.446 mW) | 12.5% (3.822 / 30.494 mW) | `check-power` |
| flops behind clock gates | at least 90% | 95.4% (2883 of 3021) | 95.4% (2883 of 3021) | `check-gating` |
| scan shift through 8 chains | every chain | pass, 294 to 406 flops a chain | pass | `check-scan` |
| control outputs after reset | never unknown | pass | pass | `check-xprop` |
| TopMetal2 | nothing drawn | nothing | nothing | `check-topmetal2` |
| hand-off SDC read back | port slacks within 10 ps | 1144 within 0.1 ps | 1144 within 0.1 ps | `check-handoff-sdc` |
| Liberty views read back | port setup within 20 ps | within 1.9 ps at every corner | within 1.9 ps | `check-timing-model` |

## Status

Closed: the specification, interface and review table, the reference model,
the RTL at one section (runs/01), the testbench, the constraints for both
modes, the flow from synthesis to GDS, the whole sign-off of both
revisions, their hand-off views with the checks of the SDC and Liberty views,
and release 1.0. The ECO is a scripted stage on the base's
routed database: the patch is computed on the base's final netlist and proved
against the ECO RTL, its 126 cells are placed with every other cell locked,
and the changed nets are routed incrementally. No repair was needed after
routing. RTL freeze is at commit `ec9eaeb`, with a core of
1668.48 x 1115.10 um and a die of 1688.64 x 1137.78 um (1,921,301 um2).

The derivative `nsg_s2` (two shaper sections, seven macros) has its RTL,
specification, model, bench, outline, floorplan and flow settings, and its
first routed layout passed every sign-off check but `electrical` (clock
fanout) and `ir` (3.44%), both addressed in the flow since (runs/12, runs/13).
It is not signed off yet.

Open:

- Two mutants survive: `u_cdc.config_arm` never reset and
  `u_shaper.table_access` stuck at 1. Neither changes a value at the ports or
  registers (design review row E4). The mutant of `u_burst.ram_rst_n` is caught
  only by the extra run with the SRAM enable guard, which does not count at a
  release, so it survives there too.
- The ECO was built and timed at one section only.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, which alone
decides what is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test that `.ci/run` calls: lock, design, bench, coverage and mutants at both levels, the flow through global placement with the floorplan and constraint checks, the early sign-off of the placed base and of the synthesized ECO |
| `make signoff` | both revisions from a clean checkout to GDS and the hand-off views, the whole sign-off run of each, the project's own checks on both final netlists and the view checks; it takes about two hours (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make eco` | the ECO revision: the patched copy of the RTL and bench, its fresh synthesis, the patch on the base's final netlist, placement and incremental routing, repair, GDS and views in `build/nsg_eco` |
| `make dplace`, `make route`, `make gds`, `make views` | the base flow up to a stage, each stage redone only when the content of its inputs changes |
| `make handoff-sdc`, `make check-handoff-sdc`, `make check-timing-model` | the hand-off SDC and the read-back checks of the views, for the base or with `BUILD=build/nsg_eco` |
| `make checks` | the project's own checks (scan shift, four-state run, power ratio, gated flops, latencies, outline, TopMetal2) |
| `make check-cases`, `make check-views-cases` | each own check and each view check on its bad and clean inputs |
| `make image` | the picture above, from the routed base |

`build/` holds every generated file and is never committed. The hand-off
views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for each mode
and corner) are written to `build/nsg/views/` and `build/nsg_eco/views/`. The
ECO's RTL and bench changes are the patches in `eco/`, which make applies to a
copy in `build/nsg_eco/tree`.

## Documents

- `doc/specification.rst`: function, timing of every event, clocks, resets, floorplan and power grid
- `doc/interface.rst`: ports, registers, tables, and the outcome of colliding requests
- `doc/integration.rst`: views of both revisions, and what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and the records of the runs that decided something
