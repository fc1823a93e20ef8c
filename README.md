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
`nsg_s2_eco`. Work toward release 1.4 adds clusters of spare cells to the base
layers of every level, so that a later change can be made in metal alone.

| base `nsg` | derivative `nsg_s2` | derivative rounding `nsg_s2_eco` |
|---|---|---|
| ![placed cells of the base by unit, macros by role](doc/nsg_layout.png) | ![placed cells of the derivative by unit, macros by role](doc/nsg_s2_layout.png) | ![placed cells of the derivative's rounding revision, the patch ringed](doc/nsg_s2_eco_layout.png) |

The red rings mark the cells of the band-step window change of release 1.2
(first two pictures) and of the rounding patch of `nsg_s2_eco` (third). The
blue frames in the first two mark the spare clusters of the release 1.4 work
(development build of commit `6192bef` and later, runs/27 and runs/28); the
third picture is still that of release 1.3.

## Targets and results

**Release 1.3, commit `73eff42`, is the signed-off release of `nsg`, `nsg_eco`, `nsg_s2` and `nsg_s2_eco`. Release 1.4 (spare cells) is not signed off: its layouts are built in the development build, and sign-off's `routing` check still fails on them (see Release 1.4 work below).** The table below is that of release 1.3. From an empty build folder on that commit, `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at all four levels with the release bars and nothing pending, every own check and view check passed, and the final DEFs of `nsg`, `nsg_eco` and `nsg_s2` came out equal to their release 1.2 digests (runs/25, 176.1 minutes). Release 1.2 is commit `d8350c3` (runs/23) and release 1.1 commit `39fdf9e` (runs/17).

Release 1.2 takes the band-step window fix (design review row G1) into `rtl/`
and makes it as a functional ECO on the routed database of each released level.
No layout is implemented again: the release 1.1 layouts are rebuilt from the
released RTL, checked against their committed SHA-256 digests, and patched with
one gate (two at `nsg_s2`). The rounding ECO `nsg_eco` is made again on the
changed base, so its final DEF is no longer that of releases 1.0 and 1.1.
Release 1.3 adds the derivative's rounding revision `nsg_s2_eco`, made the
same way on the derivative's release 1.2 database (245 cells added with two
antenna diodes, 20 removed, every decap kept that no new cell displaced), and
leaves the other three levels byte for byte as released.

The first three columns come from the release 1.2 run of commit `d8350c3` and its own checks (runs/23), unless a row says otherwise. Release 1.3 rebuilt those three layouts byte for byte, and its run gave the same figures. The `nsg_s2_eco` column comes from the release 1.3 run of commit `73eff42` and its own checks (runs/25). Its final DEF differs from that of the recorded sign-off (runs/24) in the wires of one net, and every sign-off figure is the same to six significant digits.

| target | specification | base `nsg` | ECO `nsg_eco` | derivative `nsg_s2` | derivative rounding `nsg_s2_eco` | from |
|---|---|---|---|---|---|---|
| shaper sections, SRAMs | 1 (base, ECO), 2 (derivative) | 1, 6 | 1, 6 | 2, 7 | 2, 7 | design |
| state write-back | truncation (base, derivative), round half to even (both rounding revisions) | truncation | round half to even | truncation | round half to even | bench, `lanes.write_back_ties*` (section 1 from two sections) |
| stream rate | 200 MS/s | 200.0 MS/s | 200.0 MS/s | 200.0 MS/s | 200.0 MS/s | bench `test=workload` |
| start / band-step / mains latency | at most 12, fixed | 10 / 6 / 8 clocks | 10 / 6 / 8 clocks | 12 / 6 / 8 clocks | 12 / 6 / 8 clocks | bench `test=latency`, `check-latency` |
| output against the reference model | bit-exact | 12 of 12 runs, RTL and both netlists | 12 of 12 runs, RTL and both netlists | 12 of 12 runs, RTL and both netlists | 12 of 12 runs, RTL and both netlists | sign-off `bench`, `gatesim` |
| band-step window | steps outside `c0 + 3 + D` to `c0 + 1 + D + N` ignored | ignored, `test=band_window` passes | the same | the same | the same | bench and gate-level `test=band_window` |
| layout against its RTL | equivalent | patched netlist equivalent to `rtl/` synthesized afresh | equivalent to the ECO RTL synthesized afresh | as the base | equivalent to the rounding copy synthesized afresh | sign-off `equiv`, `rtl` |
| released layout rebuilt | equal to release 1.1 | DEF equals its digest | built again on the changed base | DEF equals its digest | the derivative's release 1.2 DEF equals its digest | `check-digest` in the change's stage, from an empty build folder |
| coverage | 90% of lines and branches | 99.4% / 97.5% | 99.4% / 97.5% | 99.4% / 97.5% | 99.4% / 97.5% | sign-off `coverage` |
| mutants caught | 85% and 70% | 93.3% / 95.0% at the release; 96.7% / 95.0% with the guard benches (runs/22) | 93.3% / 95.0% at the release | 90.0% / 95.0% at the release; 96.7% / 95.0% with the guard benches (runs/22) | 90.0% / 90.0% by the design's own bench | sign-off `mutants` |
| the two surviving mutants | | proved equivalent at the ports | not run | proved equivalent at the ports | not run | `make mutant-proofs` (runs/21) |
| logic cells | about 30,000; derivative at most 74,000 | 31,226 | 31,416 | 37,406 | 37,988 | sign-off `size` |
| window change: cells added, resized or moved | at most 4 (the change's size) | 1 + 0 + 0 (1 removed) | | 2 + 0 + 0 (1 removed) | | sign-off `frozen`, goal `window_cells_changed` |
| ECO cells added, resized or moved | at most 300 | | 126 + 0 + 0 (9 removed) | | 243 + 0 + 0 (20 removed), 245 with the 2 antenna diodes that sign-off's count leaves out | sign-off `frozen`, goal `eco_cells_changed` |
| outline | 54% start, 1.5:1 | 54.00%, 1.496, die 1688.64 x 1137.78 um | the same | 53.99%, 1.4996, die 1834.08 x 1232.28 um | as the derivative | `check-outline`, goal `die_area_um2` |
| setup, slow corner, both modes | slack at least 0 | +0.014 ns | +0.014 ns | +0.463 ns | +0.463 ns | sign-off `slack` |
| hold, slow and fast, both modes | slack at least 0 | +0.019 ns | +0.020 ns | +0.022 ns | +0.023 ns | sign-off `slack` |
| logic into the section states, routed | 7.0 ns, 1.5 ns kept for the ECO | loop 6.89 ns, slack +1.76 ns as released | loop 7.83 ns | 6.83 ns (section 0), 6.62 ns (section 1), every start point | 7.71 ns (section 0), 7.40 ns (section 1), every start point | the stage logs of the changes and ECOs (runs/19, runs/20, runs/24) |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | no pin over | no pin over | sign-off `electrical` |
| DRC, LVS, antenna | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna` |
| static IR drop | at most 3% per rail | 2.60% (31.2 mV) | 2.60% (31.2 mV) | 0.20% (2.4 mV) | 0.20% (2.4 mV) | sign-off `ir` |
| power on the workload | | 37.0 mW | 37.1 mW | 42.5 mW | 42.6 mW | sign-off `power` |
| idle / full-load standard-cell power | at most 15% | 12.6% (3.848 / 30.452 mW) | 12.6% (3.848 / 30.503 mW) | 11.8% (4.235 / 35.952 mW) | 11.7% (4.236 / 36.070 mW) | `check-power` |
| flops behind clock gates | at least 90% | 95.4% (2883 of 3021) | 95.4% (2883 of 3021) | 95.8% (3256 of 3399) | 95.8% (3256 of 3399) | `check-gating` |
| decap cells | kept through the change | none | none | 46,283 of the released 46,284, 539,403 um2 (one displaced) | 45,964 of the released 46,283, 535,722 um2 (319 displaced) | `check-decaps` |
| scan shift through 8 chains | every chain | pass, 294 to 406 flops a chain | pass | pass, 294 to 469 flops a chain | pass, 294 to 469 flops a chain | `check-scan` |
| control outputs after reset | never unknown | pass | pass | pass | pass | `check-xprop` |
| TopMetal2 | nothing drawn | nothing | nothing | nothing | nothing | `check-topmetal2` |
| hand-off SDC read back | port slacks within 10 ps | 1144 within 0.0 ps | 1144 within 0.0 ps | 1144 within 0.1 ps | 1144 within 0.0 ps | `check-handoff-sdc` |
| Liberty views read back | port setup within 20 ps | within 1.8 ps at every corner | within 1.8 ps | within 2.3 ps at every corner | within 2.3 ps at every corner | `check-timing-model` |

## Release 1.4 work

Release 1.4 puts spare cells into the base layers of all four levels
(specification, section Spare cells). `make spare-place` and `spare-route`
add them to the release 1.2 layouts of `nsg` and `nsg_s2`, and each rounding
revision is made again on its base's spare database. The figures below are
the flow's own from the development build (runs/27, runs/28), with sign-off's
where a row says so.

| figure | `nsg` | `nsg_s2` | from |
|---|---|---|---|
| grid, clusters | 9 by 7, 43 | 8 by 8, 47 | spare place log |
| spare cells, spare flops | 726, 38 | 790, 38 | spare place log, `check-spares` |
| clusters without a flop | 06, 20, 37, 40, 41 (no qualifying leaf) | 06, 09, 18, 20, 34, 35, 45, 46 (no leaf), 25 (no reachable site) | spare place log |
| farthest logic cell from a cluster point | 176.3 um (at most 200) | 186.8 um | spare place log |
| nets routed, nets held with their wires | 81, 38,590 | 85, 46,078 | `compare_nets` |
| decaps | none | 45,309 of 46,283 (974 displaced) | spare place log |
| worst setup slack before, after | +0.014, +0.028 ns (sign-off +0.0145, +0.0279 on the layout of commit `05647b5`) | +0.414, +0.413 ns | spare final log, trial sign-off |
| worst hold slack before, after | +0.019, +0.019 ns | +0.023, +0.022 ns | spare final log |
| leaf clock slew, insertion delay change | -1 to +15 ps, -1 to +11 ps | -6 to +9 ps, -1 to +15 ps | `leaves.tsv` |
| whole sign-off (commit `e384391`) | SIGNOFF FAIL: `routing` and `drc` (the same 2 Metal2 spacings), `goals` (run with the former bound, since corrected to sign-off's count of 640), `record` (rows not yet renewed); the 27 other checks pass | SIGNOFF FAIL: `routing` and `drc` (the same Metal2 spacing), `record` (rows not yet renewed); the 28 other checks pass, `goals` among them | runs/28 |
| sign-off setup, hold | +0.0278 ns, +0.0192 ns | +0.4625 ns, +0.0223 ns | sign-off `slack` |
| power, static IR drop | 37.1 mW, 2.60% | 42.6 mW, 0.20% | sign-off `power`, `ir` |
| own checks | `check-spares`, `check-scan` (38 spare flops off the chains), `check-gating` (2921 of 3059, 95.5%), `check-decaps`, `check-outline`, `check-topmetal2` pass | not run | runs/28 |
| rounding revision remade on the spare base | `nsg_eco`: 126 cells added, 9 removed, nothing to repair; whole sign-off SIGNOFF PASS, 31 checks (`eco_cells_changed` 126, setup +0.0276 ns, hold +0.0197 ns, 37.2 mW, IR 2.60%) | `nsg_s2_eco`: patch proved (four registers rebuilt), layout not finished in this session | eco logs, runs/28 |

## Status

Closed at every level: the specification, interface and review table, the
reference model, the RTL (one section in the base and ECO, two in the
derivative), the testbench, the constraints for both modes, the flow from
synthesis to GDS, the whole sign-off, the hand-off views with the checks of
the SDC and Liberty views, and releases 1.0, 1.1, 1.2 and 1.3 (release 1.4,
spare cells in the base layers, is open): release 1.2
with the band-step window change (design review rows G1 and W1 to W5), and
release 1.3 with the derivative's rounding revision `nsg_s2_eco` (rows R1 to
R4). RTL freeze of the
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
repairs only the patch's nets.

Open:

- Release 1.4 is not signed off. Sign-off's `routing` check and the kit's deck (`M2.b`) find Metal2 spacings of 0.17 um (rule 0.21 um) between a rerouted spare flop leaf and a released Via2 patch that the router did not count: 2 at `nsg`, 1 at `nsg_s2` (runs/28). Four trials in the spare route did not clear them; `nsg_eco`'s incremental route, which reroutes neighbours as regular nets, did. `record` fails at both spare layouts until the recording run. `nsg_eco` remade on the spare base passed the whole sign-off in the development build (31 checks, not a release run). `nsg_s2_eco` was not remade to the end, and the own checks but those of `nsg` listed above, the view checks, `make check-cases`, the recording run, the release run, two builds from an empty build folder compared DEF for DEF, and the release 1.4 digests are still to come.
- The start databases of two release 1.3 builds of `nsg_s2_eco` differed in the numbering of four nets' wires, which the router's threads set (runs/26). The spare and rounding stages now start from the DEF of the stage before them with its global-route guides. The window stages keep their database start, since from the DEF they did not give the release 1.2 layout; their DEF has been equal in every build and is checked against its digest.
- `load_routed` still offers a fresh global route of every net in place of a guide file, which no stage uses since the guides replaced it (runs/26).
- The spare flop of a cluster is placed only where all five of its connected pins are clear of released Metal2; cluster 25 of the derivative found no such site within 75 um and has no flop.
- Sign-off's `eco_cells_changed` at `nsg_s2_eco` reads 243 and leaves out the 2 antenna diodes of the incremental route, which count as added cells here: 245 of the 300.
- The rounding patch at `nsg_s2_eco` is the patch tool's result (ABC `&deepsyn` and an area map, four registers rebuilt, the fewest the proof accepted). No other mapping of the patch was tried.
- The window and base ECO stages take the list of touched nets straight from the patch script, which can hold the handle of a net that the patch destroyed (runs/24). They passed as released, and only the rounding stages of the derivative filter the list.
- The rounding stages of the derivative repeat code of stages that are frozen with the released layouts: the incremental route of the base ECO (with the decap clearance added), the decap clearance of the derivative's own route, and the loading, placement check and repair of the window stages. `duplicates --change` lists the pairs.
- The base as released holds only its state-to-state loop to the 7.0 ns budget. The report by start point, added for the derivative, reads 7.30 ns of logic from the active coefficient words into the base's states (runs/19).
- The base's grid joins each rail under a Metal5 strap at one point, which gives its 2.60% drop. Only the derivative's grid adds the stacks.
- In the derivative, lane 1 stands 5 um west of section 0, so that item of the floorplan check has little margin.
- The base's worst setup path (envelope phase to macro address) lost 1.0 ps to the coupling of the change's rerouted nets (+0.0155 to +0.0145 ns at sign-off, runs/19). No cell of it moved.
- The two surviving mutants are proved equivalent only with every reset held for its specified minimum length, and the `config_arm` proof rests on one connection read from `rtl/nsg.sv` rather than checked by a tool (runs/21). Sign-off still counts them as survivors. `u_burst.ram_rst_n` stuck at 1 and section 1's stage gate enable stuck at 1 at `nsg_s2` are caught only by the guard benches, which do not count at a release.
- The patch tooling's rebuild of a register kept inverted was written for this change but not exercised, since the change reached every register through one entry point.
- CI with four levels took 12.9 minutes on a fresh clone of commit `1eb6046` with an empty home folder on an idle machine (runs/28), inside the 20-minute aim.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, which alone
decides what is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test that `.ci/run` calls: lock, design, bench, coverage and mutants at every level, the flow through global placement with the floorplan and constraint checks at the base and the derivative, the early sign-off of the placed base and of the synthesized derivative and both rounding revisions, the four levels side by side |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views, the base with its ECO beside the derivative with its rounding revision, the whole sign-off run of each, the project's own checks on each final netlist, the view checks, and the two window layouts against their release 1.2 digests; 176.1 minutes for release 1.3, before the spare stages (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `RECORD_LEVELS=nsg_s2` one level's rows, in a run without `--release`, which compares with the record and refuses to write it) |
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
`flow/released/final_def_1.2.sha256`. The ECO's RTL and bench changes are the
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
