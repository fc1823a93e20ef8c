# nsg: colored and impulsive noise synthesizer

`nsg` is the noise source of a powerline and automotive-bus test generator. It
delivers two 16-bit samples per 100 MHz clock (200 MS/s) to the DAC interface
block: Gaussian noise shaped by all-pole sections, plus impulsive noise from a
16-state Markov chain that gates Middleton class-A draws, recorded bursts and a
mains-synchronous envelope. An AHB-Lite slave on a 50 MHz fabric clock holds
the configuration and loads the SRAM tables. The block is built flat in IHP
SG13G2, so flat timing is the sign-off timing. Three levels are built from one
set of sources: the base `nsg` with one shaper section and six SRAMs, its ECO
revision `nsg_eco` with rounding state write-back, and the derivative `nsg_s2`
with two sections and seven SRAMs.

![placed cells of the base by unit, macros by role](doc/nsg_layout.png)

## Targets and results

**Release 1.1, commit `39fdf9e`, is the signed-off release of `nsg`, `nsg_eco` and `nsg_s2`.** From an empty build folder on that commit, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at all three levels with the release bars and nothing pending, and every own check and view check passed (runs/17, 103.5 minutes). The base's and the ECO revision's final DEFs are byte for byte those of release 1.0 (commit `654718d`, runs/11).

A bench case added after the release (design review row G1) shows that every level takes a band step one cycle after the specified window. No output sample changes, but `STATUS.BAND` and `EVENTS.OVERRUN` do. The case fails at every level and stands in `signoff/pending`, so sign-off on the current main reads SIGNOFF OPEN, and it judges neither coverage nor mutants until the case passes (see Open).

Every column comes from the release 1.1 run of commit `39fdf9e` and its own checks, unless a row says otherwise.

| target | specification | base `nsg` | ECO `nsg_eco` | derivative `nsg_s2` | from |
|---|---|---|---|---|---|
| shaper sections, SRAMs | 1 (base, ECO), 2 (derivative) | 1, 6 | 1, 6 | 2, 7 | design |
| state write-back | truncation (base, derivative), round half to even (ECO) | truncation | round half to even | truncation | bench, `lanes.write_back_ties*` |
| stream rate | 200 MS/s | 200.0 MS/s | 200.0 MS/s | 200.0 MS/s | bench `test=workload` |
| start / band-step / mains latency | at most 12, fixed | 10 / 6 / 8 clocks | 10 / 6 / 8 clocks | 12 / 6 / 8 clocks | bench `test=latency`, `check-latency` |
| output against the reference model | bit-exact | 11 of 11 runs, RTL and both netlists | 11 of 11 runs, RTL and both netlists | 11 of 11 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| band-step window | steps outside `c0 + 3 + D` to `c0 + 1 + D + N` ignored | **a step in `c0 + 2 + D + N` is taken (fails, after the release)** | the same | the same | bench `test=band_window` on main |
| ECO proved against its RTL | equivalent | | equivalent, and to the ECO RTL synthesized afresh | | sign-off `rtl`, `equiv` |
| coverage | 90% of lines and branches | 99.4% / 97.5% | 99.4% / 97.5% | 99.4% / 97.5% | sign-off `coverage` |
| mutants caught | 85% and 70% | 93.3% / 95.0% at the release; 96.7% / 95.0% with the guard benches (runs/18) | 93.3% / 95.0% at the release | 90.0% / 95.0% at the release; 96.7% / 95.0% with the guard benches (runs/18) | sign-off `mutants` |
| logic cells | about 30,000; derivative at most 74,000 | 31,257 | 31,437 | 37,522 | sign-off `size` |
| ECO cells added, resized or moved | at most 300 | | 126 + 0 + 0 (9 removed) | | sign-off `frozen`, goal `eco_cells_changed` |
| outline | 54% start, 1.5:1 | 54.00%, 1.496, die 1688.64 x 1137.78 um | the same | 53.99%, 1.4996, die 1834.08 x 1232.28 um | `check-outline`, goal `die_area_um2` |
| setup, slow corner, both modes | slack at least 0 | +0.015 ns | +0.015 ns | +0.464 ns | sign-off `slack` |
| hold, slow and fast, both modes | slack at least 0 | +0.019 ns | +0.020 ns | +0.023 ns | sign-off `slack` |
| logic into the section states, routed | 7.0 ns, 1.5 ns kept for the ECO | loop 6.82 ns | loop 7.81 ns | 6.83 ns (section 0), 6.62 ns (section 1), every start point | flow reports (runs/06, runs/09, runs/17) |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | no pin over | sign-off `electrical` |
| DRC, LVS, antenna | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| static IR drop | at most 3% per rail | 2.60% (31.2 mV) | 2.60% (31.2 mV) | 0.20% (2.4 mV) | sign-off `ir` |
| power on the workload | | 37.0 mW | 37.1 mW | 42.5 mW | sign-off `power` |
| idle / full-load standard-cell power | at most 15% | 12.6% (3.848 / 30.452 mW) | 12.6% (3.848 / 30.501 mW) | 11.8% (4.235 / 35.952 mW) | `check-power` |
| flops behind clock gates | at least 90% | 95.4% (2883 of 3021) | 95.4% (2883 of 3021) | 95.8% (3256 of 3399) | `check-gating` |
| decap cells | wherever clean (derivative) | none | none | 46,284 cells, 539,416 um2 | route and timing ECO logs |
| scan shift through 8 chains | every chain | pass, 294 to 406 flops a chain | pass | pass, 294 to 469 flops a chain | `check-scan` |
| control outputs after reset | never unknown | pass | pass | pass | `check-xprop` |
| TopMetal2 | nothing drawn | nothing | nothing | nothing | `check-topmetal2` |
| hand-off SDC read back | port slacks within 10 ps | 1144 within 0.1 ps | 1144 within 0.1 ps | 1144 within 0.1 ps | `check-handoff-sdc` |
| Liberty views read back | port setup within 20 ps | within 1.9 ps at every corner | within 1.9 ps | within 2.3 ps at every corner | `check-timing-model` |

## Status

Closed at the base and ECO levels: the specification, interface and review
table, the reference model, the RTL at one section (runs/01), the testbench,
the constraints for both modes, the flow from synthesis to GDS, the whole
sign-off of both revisions, their hand-off views with the checks of the SDC
and Liberty views, and releases 1.0 and 1.1. The ECO is a scripted stage on
the base's routed database: the patch is computed on the base's final netlist
and proved against the ECO RTL, its 126 cells are placed with every other cell
locked, and the changed nets are routed incrementally. RTL freeze is at commit
`ec9eaeb`, with a core of 1668.48 x 1115.10 um and a die of 1688.64 x
1137.78 um (1,921,301 um2). The base's and the ECO's final DEFs of release
1.1 are byte for byte those of release 1.0.

The derivative `nsg_s2` (two shaper sections, each with its own feed stage and root clock gate, seven SRAMs) has its specification and model, RTL, bench, outline (fixed at its first floorplan, runs/12), floorplan by query with the sections anchored side by side (runs/13), flow settings in `flow/nsg_s2`, CI, views and view checks. Every path into its section states keeps the 1.5 ns reserve. Its grid adds a via stack under every TopMetal1 strap on the rails under the Metal5 straps (IR from 3.44% to 0.20%), and its layout is filled with decap cells. It is signed off in release 1.1 (runs/17). The rounding patch at two sections was counted and timed without a layout (runs/15).

Open:

- Band-step window (design review row G1): every level takes a band step in cycle `c0 + 2 + D + N`, one cycle after the specified window. It changes no sample, but `STATUS.BAND` reads one band further and `EVENTS.OVERRUN` is set after a step in the cycle before. The bench run `test=band_window`, added after release 1.1, fails 3 checks at every level, on the RTL and on both netlists. The fix is one more term in the acceptance (`band_window_q[DEPTH]`), which changes the released netlists and is not made. The integration notes tell the sequencer to keep its steps inside the window.
- While that run fails, sign-off judges neither coverage nor mutants (both stand in `signoff/pending`, and CI reads SIGNOFF PARTIAL with them open). With the run left out, coverage is 99.4% / 97.5% and mutants 96.7% / 95.0% at the base and the derivative, guard benches included (runs/18). The ECO revision was not measured that way.
- Mutants that survive: `u_cdc.config_arm` never reset and `u_shaper.table_access` stuck at 1 at every level. A reading of the RTL finds both equivalent at the ports (design review row E4, runs/18), which no proof has confirmed. Section 1's stage gate enable stuck at 1 at `nsg_s2`, which only costs power, and `u_burst.ram_rst_n` stuck at 1 are caught only by the guard benches, which do not count at a release.
- The ECO revision exists at one section only. At two sections the rounding patch was counted and timed without a layout (242 cells added, 21 removed, loops at most 7.95 ns, runs/15), on the trial layout of runs/13 rather than the release run's.
- The base as released holds only its state-to-state loop to the 7.0 ns budget. The report by start point, added for the derivative, reads 7.30 ns of logic from the active coefficient words into the base's states (the rounding target's base run on the release 1.0 layout).
- The base's grid joins each rail under a Metal5 strap at one point, which gives its 2.60% drop. Only the derivative's grid adds the stacks.
- In the derivative, lane 1 stands 5 um west of section 0, so that item of the floorplan check has little margin.
- CI took 12.3 minutes on a clean clone of commit `d68ae95` with every function check judged (runs/15), and 12.1 minutes on commit `2819691`, where coverage and mutants stop early as open items (runs/18). Both are inside the 20-minute aim.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, which alone
decides what is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test that `.ci/run` calls: lock, design, bench, coverage and mutants at every level, the flow through global placement with the floorplan and constraint checks at the base and the derivative, the early sign-off of the placed base and of the synthesized ECO and derivative, the three levels side by side |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views, the base with its ECO beside the derivative, the whole sign-off run of each, the project's own checks on each final netlist and the view checks; 103.5 minutes for release 1.1 (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `RECORD_LEVELS=nsg_s2` one level's rows, in a run without `--release`, which compares with the record and refuses to write it) |
| `make eco` | the ECO revision: the patched copy of the RTL and bench, its fresh synthesis, the patch on the base's final netlist, placement and incremental routing, repair, GDS and views in `build/nsg_eco` |
| `make dplace`, `make route`, `make gds`, `make views` | the base flow up to a stage, each stage redone only when the content of its inputs changes |
| `make s2-dplace`, `make s2-views` and so on | the same stages of the derivative (`LEVEL=nsg_s2`), in `build/nsg_s2` |
| `make rounding-trial LEVEL=nsg_s2` | the ECO's rounding patch computed on the derivative's routed netlist and timed without a layout (runs/15) |
| `make handoff-sdc`, `make check-handoff-sdc`, `make check-timing-model` | the hand-off SDC and the read-back checks of the views, for the base, with `BUILD=build/nsg_eco`, or at `LEVEL=nsg_s2` |
| `make checks` | the project's own checks (scan shift, four-state run, power ratio, gated flops, latencies, outline, TopMetal2) |
| `make check-cases`, `make check-views-cases` | each own check and each view check on its bad and clean inputs |
| `make image` | the picture above, from the routed base |

`build/` holds every generated file and is never committed. The hand-off
views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for each mode
and corner) are written to `build/nsg/views/`, `build/nsg_eco/views/` and
`build/nsg_s2/views/`. The ECO's RTL and bench changes are the patches in
`eco/`, which make applies to a copy in `build/nsg_eco/tree`. The derivative's
section count comes from `designs/nsg_s2.json` and `flow/nsg_s2/config.mk`
(`NSG_SECTIONS=2`), and its flow settings are in `flow/nsg_s2/settings.tcl`.

## Documents

- `doc/specification.rst`: function, timing of every event, clocks, resets, floorplan and power grid, with the derivative's figures
- `doc/interface.rst`: ports, registers, tables, and the outcome of colliding requests
- `doc/integration.rst`: views of every level, and what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the tables of runs and the records of the runs that decided something
