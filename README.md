# nsg: colored and impulsive noise synthesizer

`nsg` is the noise source of a powerline and automotive-bus test generator. It
delivers two 16-bit samples per 100 MHz clock (200 MS/s) to the DAC interface
block: Gaussian noise shaped by all-pole sections, plus impulsive noise from a
16-state Markov chain that gates Middleton class-A draws, recorded bursts and a
mains-synchronous envelope. An AHB-Lite slave on a 50 MHz fabric clock holds
the configuration and loads the SRAM tables. The block is built flat in IHP
SG13G2, so flat timing is the sign-off timing. Four levels are built from one
set of sources: the base `nsg` with one shaper section and six SRAMs, its ECO
revision `nsg_eco` with rounding state write-back, the derivative `nsg_s2`
with two sections and seven SRAMs, and the derivative's rounding revision
`nsg_s2_eco`. Release 1.4 adds clusters of spare cells to the base layers of
every level, so that a later change can be made in metal alone.

| base `nsg` | derivative `nsg_s2` | derivative rounding `nsg_s2_eco` |
|---|---|---|
| ![placed cells of the base by unit, macros by role](doc/nsg_layout.png) | ![placed cells of the derivative by unit, macros by role](doc/nsg_s2_layout.png) | ![placed cells of the derivative's rounding revision, the patch ringed](doc/nsg_s2_eco_layout.png) |

The red rings mark the cells of the band-step window change of release 1.2
(first two pictures) and of the rounding patch of `nsg_s2_eco` (third). The
blue frames mark the spare clusters of release 1.4. The pictures were drawn
from the development build of commit `c925ce6` by `make image`,
`make s2-image` and `make s2-rounding-image` (runs/30).

## Targets and results

**Release 1.4, commit `8b9af47`, is the signed-off release of `nsg`, `nsg_eco`, `nsg_s2` and `nsg_s2_eco`.** From an empty build folder on that commit, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at all four levels with the release bars and nothing pending, every own check and view check passed, and both window layouts came out equal to their release 1.2 digests (runs/31, 187.9 minutes). A second build from an empty folder gave the same final DEF at every level, and `flow/released/final_def_1.4.sha256` holds their digests. Release 1.3 is commit `73eff42` (runs/25), release 1.2 commit `d8350c3` (runs/23) and release 1.1 commit `39fdf9e` (runs/17).

Release 1.4 puts clusters of spare cells into the base layers of all four
levels (specification, section Spare cells). `make spare-place` and
`spare-route` add them to the release 1.2 layouts of `nsg` and `nsg_s2`, with
every released cell, wire and decap kept but the decaps whose sites a spare
takes at the derivative. Only the tie nets and the clock leaves that took a
spare flop are routed. Each rounding revision is then made again on its
base's spare database, so that both revisions of a pair carry one spare map
and the rounding ECO keeps its bound. No port, register, timing rule or
output sample changes.

Release 1.2 took the band-step window fix (design review row G1) into `rtl/`
as a functional ECO on the routed database of each released level, and
release 1.3 added the derivative's rounding revision `nsg_s2_eco`. Every
layout stage still starts from the release 1.1 layouts, rebuilt from the
released RTL, and the window layouts of both bases are checked against their
release 1.2 digests before the spares go in.

The figures below come from the release run of commit `8b9af47` and its own and view checks (runs/31), unless a row says otherwise. Its layouts are byte for byte those of the recording run (runs/30), and every figure that both runs measure is the same.

| target | specification | base `nsg` | ECO `nsg_eco` | derivative `nsg_s2` | derivative rounding `nsg_s2_eco` | from |
|---|---|---|---|---|---|---|
| shaper sections, SRAMs | 1 (base, ECO), 2 (derivative) | 1, 6 | 1, 6 | 2, 7 | 2, 7 | design |
| state write-back | truncation (base, derivative), round half to even (both rounding revisions) | truncation | round half to even | truncation | round half to even | bench, `lanes.write_back_ties*` (section 1 from two sections) |
| stream rate | 200 MS/s | 200.0 MS/s | 200.0 MS/s | 200.0 MS/s | 200.0 MS/s | bench `test=workload` |
| start / band-step / mains latency | at most 12, fixed | 10 / 6 / 8 clocks | 10 / 6 / 8 clocks | 12 / 6 / 8 clocks | 12 / 6 / 8 clocks | bench `test=latency`, `check-latency` |
| output against the reference model | bit-exact | 12 of 12 runs, RTL and both netlists | 12 of 12 runs, RTL and both netlists | 12 of 12 runs, RTL and both netlists | 12 of 12 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| band-step window | steps outside `c0 + 3 + D` to `c0 + 1 + D + N` ignored | ignored, `test=band_window` passes | the same | the same | the same | bench and gate-level `test=band_window` |
| layout against its RTL | equivalent | spare layout equivalent to `rtl/` synthesized afresh | equivalent to the ECO RTL synthesized afresh | as the base | equivalent to the rounding copy synthesized afresh | sign-off `equiv`, `rtl` |
| released layout under the change | release 1.2 DEF | window DEF equals its release 1.2 digest | built again on the spare base | window DEF equals its release 1.2 digest | built again on the spare base | `check-digest` in the spare stage, from an empty build folder |
| spare clusters, cells, flops | about 40 at the base, a few more at the derivative, 17 cells each | 43, 726, 38 | the base's | 47, 790, 38 | the derivative's | `check-spares` |
| spare cells added | the planned count | 640 (726 with the 43 unconnected tiehi and antenna cells that sign-off's count leaves out) | | 696 (790) | | sign-off `frozen`, goal `spare_cells_added` |
| farthest logic cell from a cluster | at most 200 um | 176.3 um | 176.3 um | 186.8 um | 186.8 um | `check-spares` |
| ECO cells added, resized or moved | at most 300 | | 126 + 0 + 0 (9 removed) | | 244 + 0 + 0 (20 removed), 247 with the 3 antenna diodes that sign-off's count leaves out | sign-off `frozen`, goal `eco_cells_changed` |
| coverage | 90% of lines and branches | 99.4% / 97.5% | 99.4% / 97.5% | 99.4% / 97.5% | 99.4% / 97.5% | sign-off `coverage` |
| mutants caught | 85% and 70% | 93.3% / 95.0% at the release; 96.7% / 95.0% with the guard benches (runs/30) | 93.3% / 95.0% at the release | 90.0% / 95.0% at the release; 96.7% / 95.0% with the guard benches (runs/30) | 90.0% / 95.0% at the release; 96.7% / 95.0% with the guard benches (runs/30) | sign-off `mutants` |
| the two surviving mutants | | proved equivalent at the ports | not run | proved equivalent at the ports | not run | `make mutant-proofs` (runs/21) |
| logic cells | about 30,000; derivative at most 74,000 | 31,226 | 31,416 | 37,406 | 37,988 | sign-off `size` |
| outline | 54% start, 1.5:1 | 54.00%, 1.496, die 1688.64 x 1137.78 um | the same | 53.99%, 1.4996, die 1834.08 x 1232.28 um | as the derivative | `check-outline`, goal `die_area_um2` |
| setup, slow corner, both modes | slack at least 0 | +0.028 ns | +0.028 ns | +0.463 ns | +0.464 ns | sign-off `slack` |
| hold, slow and fast, both modes | slack at least 0 | +0.019 ns | +0.020 ns | +0.022 ns | +0.023 ns | sign-off `slack` |
| logic into the section states, routed | 7.0 ns, 1.5 ns kept for the ECO | loop 6.90 ns, slack +1.76 ns | loop 7.85 ns | 6.83 ns (section 0), 6.62 ns (section 1), every start point | 7.73 ns (section 0), 7.41 ns (section 1), every start point | the spare and ECO stage logs |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | no pin over | no pin over | sign-off `electrical` |
| DRC, LVS, antenna | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| static IR drop | at most 3% per rail | 2.60% (31.2 mV) | 2.60% (31.2 mV) | 0.20% (2.4 mV) | 0.20% (2.4 mV) | sign-off `ir` |
| power on the workload | | 37.1 mW | 37.2 mW | 42.6 mW | 42.7 mW | sign-off `power` |
| idle / full-load standard-cell power | at most 15% | 12.6% (3.850 / 30.550 mW) | 12.6% (3.850 / 30.601 mW) | 11.8% (4.237 / 36.022 mW) | 11.7% (4.236 / 36.139 mW) | `check-power` |
| flops behind clock gates, spare flops counted | at least 90% | 95.5% (2921 of 3059) | 95.5% (2921 of 3059) | 95.8% (3294 of 3437) | 95.8% (3294 of 3437) | `check-gating` |
| decap cells | kept but where a spare takes the site | none | none | 45,309 of the released 46,283, 527,816 um2 (974 displaced by spares) | 44,989 of the spare base's 45,309, 524,122 um2 (320 displaced by the patch and its diodes) | `check-decaps` |
| scan shift through 8 chains | every chain; spare flops off the chains | pass, 294 to 406 flops a chain, 38 spare flops off | pass, the same | pass, 294 to 469 flops a chain, 38 spare flops off | pass, 294 to 469 flops a chain, 38 spare flops off | `check-scan` |
| control outputs after reset | never unknown | pass | pass | pass | pass | `check-xprop` |
| TopMetal2 | nothing drawn | nothing | nothing | nothing | nothing | `check-topmetal2` |
| hand-off SDC read back | port slacks within 10 ps | 1144 within 0.0 ps | 1144 within 0.0 ps | 1144 within 0.0 ps | 1144 within 0.0 ps | `check-handoff-sdc` |
| Liberty views read back | port setup within 20 ps | within 1.8 ps at every corner | within 1.8 ps | within 2.3 ps at every corner | within 2.3 ps at every corner | `check-timing-model` |

The spare map of each level is in its pictures above (blue frames) and in
`nsg_spares.csv` among its views. Clusters without a flop: 06, 20, 37, 40
and 41 at the base, which have no qualifying clock leaf within 120 um, and
06, 09, 18, 20, 34, 35, 45 and 46 at the derivative for the same reason,
with 25, where no free site left the flop's connected pins clear of released
Metal2 (runs/27, runs/28).

## Status

Closed at every level: the specification, interface and review table, the
reference model, the RTL (one section in the base and ECO, two in the
derivative), the testbench, the constraints for both modes, the flow from
synthesis to GDS, the whole sign-off, the hand-off views with the checks of
the SDC and Liberty views, and releases 1.0 to 1.4: release 1.2
with the band-step window change (design review rows G1 and W1 to W5), and
release 1.3 with the derivative's rounding revision `nsg_s2_eco` (rows R1 to
R4), and release 1.4 with spare cells in the base layers of every level (rows
P1 to P5). RTL freeze of the
base is at commit `ec9eaeb`, with a core of 1668.48 x 1115.10 um and a die of
1688.64 x 1137.78 um (1,921,301 um2). The derivative's outline is fixed at its
first floorplan (runs/12) and is now a locked limit.

Every ECO is a scripted stage on a routed database. The band-step window
change patches each released layout (`make window-views`, runs/19): the patch
is computed over the whole design, proved on every register and clock gate
enable, placed with every other cell locked and checked by sign-off's `equiv`
and the gate-level `test=band_window` before the incremental route. The
rounding ECO patches the changed base's final database (`make eco`, runs/20).
The derivative's rounding revision patches the derivative's release 1.2
database the same way (`make s2-rounding-views`, runs/24), after its DEF is
compared with the release 1.2 digest, keeps every decap that no new cell
displaces, clears the decaps beside the gates of a net that needs a diode, and
repairs only the patch's nets. The spare stages (`make spare-views`, runs/27
to runs/29) check each window DEF against its release 1.2 digest, place the
spares into free sites with every cell locked, route only the tie nets and the
chosen leaves with every other net held as it is, and compare every held net's
wires with the start DEF.

Open:

- The window stages keep their database start, since from the DEF they did not give the release 1.2 layout (runs/26); their DEF is checked against its release 1.2 digest in every build. The spare and rounding stages start from the DEF of the stage before them with its global-route guides.
- The spare flop of a cluster is placed only where all five of its connected pins are clear of released Metal2; cluster 25 of the derivative found no such site within 75 um and has no flop. Thirteen other clusters (5 at the base, 8 at the derivative) have no qualifying clock leaf within 120 um and no flop.
- Sign-off's `eco_cells_changed` leaves out the antenna diodes of the incremental route, which count as added cells here: at `nsg_s2_eco` it reads 244, and 247 with the 3 diodes, of the 300.
- The next release's `REVISION` register must be kept out of this release's stage rebuilds: the change stages read the RTL through `STAGE_RTL_ROOT`, and the copy of this release's `rtl/` that it will name is for that release to make (design review row P3).
- The two stage logs of passes that the spare route did not need stay in a reused build folder beside the current one, since the stage empties only its pass folders; a clean build has only the passes it ran.
- The rounding patch at `nsg_s2_eco` is the patch tool's result (ABC `&deepsyn` and an area map, four registers rebuilt, the fewest the proof accepted). No other mapping of the patch was tried.
- The window and base ECO stages take the list of touched nets straight from the patch script, which can hold the handle of a net that the patch destroyed (runs/24). They passed as released, and only the rounding stages of the derivative filter the list.
- The rounding stages of the derivative repeat code of stages that are frozen with the released layouts: the incremental route of the base ECO (with the decap clearance added), the decap clearance of the derivative's own route, and the loading, placement check and repair of the window stages. `duplicates --change` lists the pairs.
- The base as released holds only its state-to-state loop to the 7.0 ns budget. The report by start point, added for the derivative, reads 7.30 ns of logic from the active coefficient words into the base's states (runs/19).
- The base's grid joins each rail under a Metal5 strap at one point, which gives its 2.60% drop. Only the derivative's grid adds the stacks.
- In the derivative, lane 1 stands 5 um west of section 0, so that item of the floorplan check has little margin.
- The base's worst setup path (envelope phase to macro address) lost 1.0 ps to the coupling of the change's rerouted nets (+0.0155 to +0.0145 ns at sign-off, runs/19). No cell of it moved.
- The two surviving mutants are proved equivalent only with every reset held for its specified minimum length, and the `config_arm` proof rests on one connection read from `rtl/nsg.sv` rather than checked by a tool (runs/21). Sign-off still counts them as survivors. `u_burst.ram_rst_n` stuck at 1 and section 1's stage gate enable stuck at 1 at `nsg_s2` are caught only by the guard benches, which do not count at a release.
- The patch tooling's rebuild of a register kept inverted was written for this change but not exercised, since the change reached every register through one entry point.
- CI with four levels took 12.7 minutes (761 s) on a fresh clone of commit `96b3a4c` with an empty home folder on an otherwise idle machine (runs/31), inside the 20-minute aim.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, which alone
decides what is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test that `.ci/run` calls: lock, design, bench, coverage and mutants at every level, the flow through global placement with the floorplan and constraint checks at the base and the derivative, the early sign-off of the placed base and of the synthesized derivative and both rounding revisions, the four levels side by side |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views, the base with its ECO beside the derivative with its rounding revision, the whole sign-off run of each, the project's own checks on each final netlist, the view checks, and the two window layouts against their release 1.2 digests; 187.9 minutes for release 1.4 (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `RECORD_LEVELS=nsg_s2` one level's rows, in a run without `--release`, which compares with the record and refuses to write it) |
| `make dplace`, `make route`, `make timing-eco` | the release 1.1 layout up to a stage, from the released RTL that the outer make step writes to `build/released`, in `build/nsg`; each stage is redone only when the content of its inputs changes |
| `make window-patch`, `window-place`, `window-check`, `window-route`, `window-repair` | the band-step window change on the released layout, in `build/nsg_window`: digest check and patch, placement, sign-off `equiv` and gate-level `test=band_window` before routing, incremental route, repair of the change's nets; the spare stages start from its DEF |
| `make spare-place`, `spare-route`, `spare-views` | the spare cells on the window layout, in `build/nsg_spare`: digest check, grid, leaves and placement, routing of the tie nets and leaves with every other net held (passes until no routed net is open), extraction and leaf table, GDS and views with `nsg_spares.csv` (`make s2-spare-views` for the derivative) |
| `make spare-name-case` | the spare insertion run on its own result, which must refuse the names that it finds |
| `make eco` | the ECO revision: the patched copy of the RTL and bench, its fresh synthesis, the patch on the spare base's final netlist, placement and incremental routing, repair, GDS and views in `build/nsg_eco` |
| `make s2-window-views` and so on | the same stages of the derivative (`LEVEL=nsg_s2`), in `build/nsg_s2` and `build/nsg_s2_window` |
| `make s2-rounding-patch`, `s2-rounding-place`, `s2-rounding-check`, `s2-rounding-route`, `s2-rounding-repair`, `s2-rounding-views` | the derivative's rounding revision in `build/nsg_s2_eco`: digest check against release 1.2 and patch, placement with the decaps kept, sign-off `equiv` and gate-level `test=lanes` before routing, incremental route, repair of the patch's nets, GDS and views; `make s2-rounding-final-checks` runs its own checks |
| `make tie-mutant-case` | the rounding copy at two sections with a mutant that rounds section 1's ties half up, which only `lanes.write_back_ties_section1` must catch |
| `make mutant-proofs`, `make mutant-proofs-case` | the formal proofs of the two surviving mutants at both section counts, and the proof of a mutant that is not equivalent, which must fail (runs/21) |
| `make window-proof-case`, `make eco-name-case` | the patch tool's proof of clock gate enables on a swapped enable, and its refusal of a clashing name |
| `make rounding-trial LEVEL=nsg_s2` | the ECO's rounding patch computed on the derivative's routed netlist and timed without a layout (runs/15) |
| `make handoff-sdc`, `make check-handoff-sdc`, `make check-timing-model` | the hand-off SDC and the read-back checks of the views, for the base, with `BUILD=build/nsg_eco`, or at `LEVEL=nsg_s2` |
| `make checks` | the project's own checks (scan shift, four-state run, power ratio, gated flops, latencies, outline, TopMetal2), with `check-decaps`, `check-spares` and `check-digest` for the changes |
| `make check-cases`, `make check-views-cases` | each own check and each view check on its bad and clean inputs |
| `make image`, `make s2-rounding-image` | the pictures above, from each level's final database (`LEVEL=nsg_s2` for the derivative) |

`build/` holds every generated file and is never committed. The hand-off
views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for each mode
and corner, and the spare list) are written to `build/nsg_spare/views/`,
`build/nsg_eco/views/`, `build/nsg_s2_spare/views/` and
`build/nsg_s2_eco/views/`. The layout stages
read the released RTL, which is `rtl/` with `flow/released/band_window.patch`
applied. The release 1.1 DEFs are pinned by `flow/released/final_def.sha256`,
and the release 1.2 DEFs, keyed by build folder, by
`flow/released/final_def_1.2.sha256`, and the release 1.4 DEFs of the four
levels by `flow/released/final_def_1.4.sha256` (written by `make
release-1.4-digests` from the release build). The ECO's RTL and bench changes are the
patches in `eco/`, which make applies to a copy in `build/nsg_eco/tree` and
`build/nsg_s2_eco/tree`. The derivative's
section count comes from `designs/nsg_s2.json` and `flow/nsg_s2/config.mk`
(`NSG_SECTIONS=2`), and its flow settings are in `flow/nsg_s2/settings.tcl`.

## Documents

- `doc/specification.rst`: function, timing of every event, clocks, resets, floorplan and power grid, with the derivative's figures
- `doc/interface.rst`: ports, registers, tables, and the outcome of colliding requests
- `doc/integration.rst`: views of every level, and what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the tables of runs and the records of the runs that decided something
