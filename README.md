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
`nsg_s2_eco`. Each base is laid out from `rtl/` with clusters of spare cells
in its base layers, so that a later change can be made in metal alone, and
each rounding revision is a functional ECO on its base's final database.

| base `nsg` | derivative `nsg_s2` |
|---|---|
| ![placed cells of the base by unit, macros by role](doc/nsg_layout.png) | ![placed cells of the derivative by unit, macros by role](doc/nsg_s2_layout.png) |
| **rounding revision `nsg_s2_eco`** | |
| ![the derivative with the rounding patch ringed in red](doc/nsg_s2_eco_layout.png) | |

The blue frames mark the spare clusters. The pictures were drawn by `make
image` from the base's layout of commit `965f43a`, which the current commit
builds again (runs/36), and by the recipes of `make s2-image` and `make
s2-rounding-image` from the derivative's layouts that the current commit
builds from an empty build folder (runs/36).

## Targets and results

**Every level was built from an empty build folder by the current stage scripts (runs/36). `nsg` and `nsg_eco`: `make signoff SIGNOFF_FLAGS=--record` gave SIGNOFF PASS with 30 checks at both, and every own check and view check passed; their databases equal those of commit `965f43a` (runs/32, runs/33). `nsg_s2`: SIGNOFF PASS with 30 checks (`--record`, commit `8989d6b`), and every own check and view check passed. `nsg_s2_eco`, the rounding ECO on that layout: SIGNOFF PASS with 30 checks (`--record`), and every own check and view check passed.** The last release, 1.4, is commit `8b9af47` (runs/31), laid out from the RTL before the mends of design review rows X1 to X3.

The figures below come from the sign-off runs, own checks and view checks of runs/36.

| target | specification | base `nsg` | ECO `nsg_eco` | derivative `nsg_s2` | rounding `nsg_s2_eco` | from |
|---|---|---|---|---|---|---|
| shaper sections, SRAMs | 1 (base, ECO), 2 (derivative) | 1, 6 | 1, 6 | 2, 7 | 2, 7 | design |
| state write-back | truncation (base, derivative), round half to even (rounding revisions) | truncation | round half to even | truncation | round half to even | bench, `lanes.write_back_ties*` |
| stream rate | 200 MS/s | 200.0 MS/s | 200.0 MS/s | 200.0 MS/s | 200.0 MS/s | bench `test=workload` |
| start / band-step / mains latency | at most 12, fixed | 10 / 6 / 8 clocks | 10 / 6 / 8 clocks | 12 / 6 / 8 clocks | 12 / 6 / 8 clocks (sign-off bench figures) | bench `test=latency`, `check-latency` |
| output against the reference model | bit-exact | 12 of 12 runs, RTL and both netlists | 12 of 12 runs, RTL and both netlists | 12 of 12 runs, RTL and both netlists | sign-off `bench` 16 of 16 and `gatesim` 24 of 24 items | sign-off `bench`, `gatesim` |
| fabric reset during a commit, BAND and LENGTH commits while armed | run ends as on a disarm with whole pairs; new `BAND.FIRST` from 3 cycles after the commit; a run keeps its `LENGTH` | pass | pass | pass | pass (sign-off `bench`) | bench `commit` run (`commit_fab_reset.*`, `commit_band.*`, `commit_length.*`), `make cdc-order-test` |
| band-step window | steps outside `c0 + 3 + D` to `c0 + 1 + D + N` ignored | `test=band_window` passes | the same | the same | the same | bench and gate-level `test=band_window` |
| layout against its RTL | equivalent | equivalent to the flow's synthesis of `rtl/` | equivalent to the ECO RTL synthesized afresh | as the base | equivalent to the ECO RTL synthesized afresh | sign-off `equiv`, `rtl` |
| spare clusters, cells, flops | about 40 at the base, a few more at the derivative, 17 cells each | 43, 723, 35 | the base's | 47, 782, 30 | the derivative's | `check-spares`, spare stage |
| spare cells added | the planned count | 637 (723 with the 43 unconnected tiehi and antenna cells that sign-off's count leaves out) | | 688 (782) |  | sign-off `frozen`, goal `spare_cells_added` |
| farthest logic cell from a cluster | at most 200 um | 176.1 um | 176.1 um | 187.0 um | 187.0 um | `check-spares`, spare stage |
| ECO cells added, resized or moved | at most 300 | | 143 + 0 + 0 (11 removed) | | 247 (21 removed) | sign-off `frozen`, goal `eco_cells_changed` |
| coverage | 90% of lines and branches | 99.2% / 97.3% | 99.2% / 97.3% | 99.2% / 97.3% | 99.2% / 97.3% | sign-off `coverage`, the design's own bench |
| mutants caught | 85% and 70% | 93.3% / 90.0% (96.7% / 90.0% with the guard benches) | 93.3% / 90.0% (96.7% / 90.0% with the guard benches) | 90.0% / 85.0% (96.7% / 90.0% with the guard benches) | 90.0% / 85.0% | sign-off `mutants` |
| cells of the synthesized netlist | about 30,000 standard cells planned; sign-off's `size` bar is 1.5 times the limits' `cells` setting: 90,000 at the base, 111,000 at the derivative | 38,448 | 39,027 | 75,983 | 76,539 | sign-off `size`, figure `synth_cells` |
| logic cells | | 31,306 | 31,719 | 37,415 |  | the synthesis report without buffers, delay cells, ties and macros (`logic_cells` in `flow/rounding.mk`) |
| outline | 54% start, 1.5:1 | 54.11%, 1.496, die 1688.64 x 1137.78 um | the same | 53.90%, 1.4996, die 1834.08 x 1232.28 um | the same | `check-outline`, floorplan stage, goal `die_area_um2` |
| setup, slow corner, both modes | slack at least 0 | +0.233 ns | +0.233 ns | +0.276 ns | +0.276 ns | sign-off `slack` |
| hold, slow and fast, both modes | slack at least 0 | +0.031 ns | +0.031 ns | +0.032 ns | +0.032 ns | sign-off `slack` |
| logic into the section states, routed, without the derate | 7.0 ns, 1.5 ns kept for the ECO | loop 6.59 ns, from the coefficients 6.75 ns | loop 7.60 ns, from the coefficients 8.19 ns | 6.86 ns (section 0), 6.78 ns (section 1) | loop 7.71 ns, from the coefficients 7.68 ns (section 0); at most 7.40 ns (section 1) | timing ECO and ECO repair logs |
| slew, capacitance, fanout | Liberty and SDC limits | no pin over | no pin over | no pin over | no pin over | sign-off `electrical` |
| DRC, LVS, antenna | clean | clean | clean | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| static IR drop | at most 3% per rail | 2.72% (32.7 mV) | 2.74% (32.9 mV) | 0.21% (2.5 mV) | 0.21% (2.5 mV) | sign-off `ir` |
| power on the workload | | 37.1 mW | 37.2 mW | 42.6 mW | 42.7 mW | sign-off `power` |
| idle / full-load standard-cell power | at most 15% | 13.2% (4.025 / 30.550 mW) | 13.2% (4.025 / 30.607 mW) | 11.4% (4.117 / 36.036 mW) | 11.4% (4.116 / 36.152 mW) | `check-power` |
| flops behind clock gates, spare flops counted | at least 90% | 95.4% (2950 of 3093) | 95.4% (2950 of 3093) | 95.7% (3318 of 3466) | 95.7% (3318 of 3466) | `check-gating` |
| decap cells | kept but where a spare takes the site | none | none | 953 displaced by spares | 253 displaced by the patch | `check-decaps`, spare stage |
| scan shift through 8 chains | every chain; spare flops off the chains | pass, 296 to 411 flops a chain, 35 spare flops off | pass, 296 to 411 flops a chain, 35 spare flops off | pass, 296 to 474 flops a chain, 30 spare flops off | pass, 296 to 474 flops a chain, 30 spare flops off | `check-scan` |
| control outputs after reset | never unknown | pass | pass | pass | pass | `check-xprop` |
| TopMetal2 | nothing drawn | nothing | nothing | nothing | nothing | `check-topmetal2` |
| hand-off SDC read back | port slacks within 10 ps | 1144 within 0.0 ps | 1144 within 0.1 ps | 1144 within 0.0 ps | 1144 within 0.0 ps | `check-handoff-sdc` |
| Liberty views read back | port setup within 20 ps | within 2.1 ps at every corner | within 2.0 ps at every corner | within 2.9 ps at every corner | within 2.9 ps at every corner | `check-timing-model` |

## Status

Closed: the specification, interface and review table, the reference model,
the RTL (one section in the base and ECO, two in the derivative) with the
mends of design review rows X1 to X4, the testbench, the constraints for both
modes, the flow from synthesis to GDS with the spare cells and both rounding
ECOs, and the sign-off of the base and its ECO with their own checks and view
checks, the sign-off of the derivative `nsg_s2` with its own checks and
view checks, and the sign-off of its rounding revision `nsg_s2_eco` with its own
checks and view checks, all on layouts built from an empty build folder
(runs/36). Open: see Open below. RTL freeze of the base is at commit
`ec9eaeb`, with a core of 1668.48 x 1115.10 um and a die of 1688.64 x
1137.78 um (1,921,301 um2), which the base's settings now hold. The
derivative's outline is fixed at its first floorplan (runs/12) and is a
locked limit.

Every ECO is a scripted stage on a routed database. The spare stages (`make
spare-views`) place the spares into free sites of the routed layout with
every cell locked, route only the tie nets and the chosen clock leaves with
every other net held as it is, and compare every held net's wires with the
start DEF. The rounding ECO patches the base's final database (`make eco`),
and the derivative's rounding revision the derivative's (`make
s2-rounding-views`): the patch is computed over the whole design and proved
on every register and clock gate enable, placed with every other cell locked
and the decaps kept, checked by sign-off's `equiv` and the gate-level
`test=lanes` before the incremental route, and only its nets are repaired.

Open:

- **`nsg_s2_eco` route stage.** The route of the patch takes the clock tree's non-default rule off the clock nets while it routes (the router read the released derivative of runs/34 with 308 spacing markers of that rule, which sign-off does not apply), keeps a copy of each clock net's wire, and puts the copy back where the shapes are unchanged; it stops if any clock net's wires changed, but for those within 0.5 um of a new cell. One such clock net was moved by the route (runs/36).
- **Derivative global route.** With the lane anchors, `nsg_s2`'s incremental global route after repair stops with GRT-0116, while a full route of the same placement has no overflow. The stage then ends its session after the checkpoint, and its recipe finishes it from the checkpoint in a fresh session, which routes every net again (runs/36). A full route in the session whose incremental route had failed stopped with `EST-0104 inconsistent parasitics state` after antenna repair (runs/35); a trial on the base did not reproduce that error, and its cause was not found.
- **Spare route and the extraction.** OpenROAD's extraction left two pins of the connected net `spare_28_tie_lo` unreached in every pass of the derivative's spare route, where the path to them starts at a via on a point that two rectangles of one pin share. A net that is still open after the last pass is now written with its collinear segments joined, which keeps its shapes, and is extracted again (runs/36). The join is taken only where the passes leave a net open; the other routed nets keep the router's paths.
- **One `make signoff` run.** The derivative's part of `make signoff` was run a second time at commit `8989d6b` after the first run stopped at the spare route, with the stages before it kept; the base's part ran in the first run, and its stages after the spare route's change gave equal databases. The spare route's bad case changed after that; at the current commit the spare routes of both levels and the rounding stages after them gave databases equal to the signed-off ones (runs/36). No single run of `make signoff` from an empty build folder at the current commit has been made.
- **Scan enable paths at 100 MHz.** With `scan_en` free, as the flow times it, the derivative's path from `scan_en` to the coefficient clock gate misses by 0.006 ns at the end of the spare stage (runs/36; 0.108 ns on the layout of runs/33). No mode has that path (mode func holds `scan_en` at 0, mode shift at 1 with a 40 ns period), and sign-off does not time it, so the rounding repair judges setup in mode func.
- **The base at the current commit.** Built from an empty build folder, every compared database, the final DEFs and databases of `nsg_spare` and `nsg_eco` included, equals that of commit `965f43a` (runs/33, runs/36).
- **Mutants.** `u_cdc.commit_req_q is never reset` is now proved equivalent at the outputs of `nsg_cdc` with both resets held to their length and the clocks at their rated ratio (about 90 s); with the clock ratio free a counterexample exists in which `clk_fab` stalls for ten `clk_smp` edges (runs/33). `make mutant-proofs` passes: all six proofs, with induction's conflict limits raised tenfold (at a node and in all), the slowest 2937 s of the 3600 s allowed to each step; at ABC's default limit at a node the two-section `table_access_stuck` proof gave no verdict, so the proofs depend on those limits (runs/34). `make mutant-proofs-case` fails both bad cases with a counterexample, as it must. The `config_arm` proofs pass at both section counts and rest on one connection read from `rtl/nsg.sv` rather than checked by a tool. `u_burst.ram_rst_n` stuck at 1 and section 1's stage gate enable stuck at 1 at `nsg_s2` are caught only by the guard benches, which do not count at a release.
- **Fabric reset margin.** The committed registers and the commit request take the fabric reset from its third `clk_fab` edge (40 ns or more), and the sample side stops taking words within 30 ns. The margin holds at the rated clocks of mode func only.
- **Bench reach.** A commit that moves `BAND.FIRST` in state loading right after an arm cannot be reached at the ports at 100 and 50 MHz (a second commit lands about 14 cycles after the arm), so that case rests on the RTL. The model learns a commit when `COMMIT_BUSY` falls, so start strobes within 3 cycles of such a commit are not checked against the specified cycles. The crossing order bench reads two internal names and clears its words at the fall of the reset, ahead of the register file.
- **Derived figures.** The worst cases of the interface (a snapshot 260 ns old, 14 wait states for a table access, a commit applied within 60 ns and `COMMIT_BUSY` down 60 ns later) are derived from the synchronizer stages. The bench measured 8 to 9 wait states for a table access and does not reach the worst cases.
- **Spare flops.** A spare flop is placed only where all five of its connected pins are clear of the routed Metal2, and joins only a qualifying clock leaf within 120 um. Clusters 05, 09, 20, 37 and 40 of the base have no qualifying leaf and 15, 18 and 21 no clear site; the two leaves that are excluded by name (one failed the antenna rule, one a spacing rule when rerouted) are listed in the spare settings.
- Sign-off's `eco_cells_changed` leaves out the antenna diodes of the incremental route, which count as added cells here.
- The stage logs of passes that the spare route did not need stay in a reused build folder beside the current one, since the stage empties only its pass folders; a clean build has only the passes it ran.
- The rounding patch is the patch tool's result (ABC `&deepsyn` and an area map, registers rebuilt until the proof accepts). No other mapping of the patch was tried.
- The base ECO stage takes the list of touched nets straight from the patch script, which can hold the handle of a net that the patch destroyed (runs/24). Only the rounding stages of the derivative filter the list.
- The rounding stages of the derivative repeat code of the base ECO's incremental route (with the decap clearance added) and of the derivative's own route. `duplicates` lists the pairs.
- The base's grid joins each rail under a Metal5 strap at one point. Only the derivative's grid adds the stacks.
- The patch tooling's rebuild of a register kept inverted was written but not exercised, since the rounding reaches every register through one entry point.
- `runs/signoff.csv` holds the rows of all four levels from the sign-off runs of runs/36; those of `nsg` and `nsg_eco` equal the rows of their layouts of commit `965f43a`.
- CI passed in 991 s on a fresh clone of commit `8989d6b` with an empty home folder, beside the sign-off run of `nsg_s2_eco` (runs/36); on an idle machine it took 12.7 minutes at release 1.4.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, which alone
decides what is signed off), OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, and the IHP
SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing test that `.ci/run` calls: lock, design, bench, coverage and mutants at every level, the flow through global placement with the floorplan and constraint checks at the base and the derivative, the early sign-off of the placed base and of the synthesized derivative and both rounding revisions, and the four-state crossing order test, the four levels side by side |
| `make signoff` | every level from a clean checkout to GDS and the hand-off views, the base with its ECO beside the derivative with its rounding revision, the whole sign-off run of each, the project's own checks on each final netlist and the view checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `RECORD_LEVELS=nsg_s2` one level's rows, in a run without `--release`, which compares with the record and refuses to write it) |
| `make dplace`, `make route`, `make timing-eco` | the layout from `rtl/` up to a stage, in `build/nsg`; each stage is redone only when the content of its inputs changes |
| `make grt-resume` | finishes a global-route stage from its checkpoint `9_grt_repaired.odb` in a fresh session, routing every net again, as the stage itself does when its incremental route after repair fails (`s2-grt-resume` at the derivative) |
| `make spare-place`, `spare-route`, `spare-views` | the spare cells on the routed layout, in `build/nsg_spare`: grid, leaves and placement, routing of the tie nets and leaves with every other net held (passes until no routed net is open), extraction and leaf table, GDS and views with `nsg_spares.csv` (`make s2-spare-views` for the derivative) |
| `make spare-name-case` | the spare insertion run on its own result, which must refuse the names that it finds |
| `make spare-join-case` | the join of collinear segments on the spare layout's routed nets, clean and with one joined segment dropped, which its shape comparison must find |
| `make eco` | the ECO revision: the patched copy of the RTL and bench, its fresh synthesis, the patch on the spare base's final netlist, placement and incremental routing, repair, GDS and views in `build/nsg_eco` |
| `make s2-timing-eco`, `make s2-spare-views` and so on | the same stages of the derivative (`LEVEL=nsg_s2`), in `build/nsg_s2` and `build/nsg_s2_spare` |
| `make s2-rounding-patch`, `s2-rounding-place`, `s2-rounding-check`, `s2-rounding-route`, `s2-rounding-repair`, `s2-rounding-views` | the derivative's rounding revision in `build/nsg_s2_eco`: patch, placement with the decaps kept, sign-off `equiv` and gate-level `test=lanes` before routing, incremental route, repair of the patch's nets, GDS and views; `make s2-rounding-final-checks` runs its own checks |
| `make cdc-order-test` | the crossing alone in a four-state simulation, with the fabric reset reaching its synchronizer one `clk_smp` edge behind the commit request, over every phase of the reset; `CDC_ORDER_RTL` names another copy of `nsg_cdc.sv` |
| `make tie-mutant-case` | the rounding copy at two sections with a mutant that rounds section 1's ties half up, which only `lanes.write_back_ties_section1` must catch |
| `make mutant-proofs`, `make mutant-proofs-case` | the formal proofs of the surviving mutants at both section counts, and the proof of a mutant that is not equivalent, which must fail |
| `make rounding-trial LEVEL=nsg_s2` | the ECO's rounding patch computed on the derivative's routed netlist and timed without a layout (runs/15) |
| `make handoff-sdc`, `make check-handoff-sdc`, `make check-timing-model` | the hand-off SDC and the read-back checks of the views, for the base, with `BUILD=build/nsg_eco`, or at `LEVEL=nsg_s2` |
| `make checks` | the project's own checks (scan shift, four-state run, power ratio, gated flops, latencies, outline, TopMetal2), with `check-decaps` and `check-spares` for the changes |
| `make check-cases`, `make check-views-cases` | each own check and each view check on its bad and clean inputs |
| `make image`, `make s2-rounding-image` | the pictures above, from each level's final database (`LEVEL=nsg_s2` for the derivative) |
| `make release-digests RELEASE=N.N` | the SHA-256 of the four final DEFs, written to `flow/released/final_def_N.N.sha256` from a release build |

`build/` holds every generated file and is never committed. The hand-off
views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC for each mode
and corner, and the spare list) are written to `build/nsg_spare/views/`,
`build/nsg_eco/views/`, `build/nsg_s2_spare/views/` and
`build/nsg_s2_eco/views/`. The ECO's RTL and bench changes are the patches in
`eco/`, which make applies to a copy in `build/nsg_eco/tree` and
`build/nsg_s2_eco/tree`. The derivative's section count comes from
`designs/nsg_s2.json` and `flow/nsg_s2/config.mk` (`NSG_SECTIONS=2`), and its
flow settings are in `flow/nsg_s2/settings.tcl`.

Releases 1.1 to 1.4 were laid out from the release 1.1 RTL and took the
band-step window change as a functional ECO on each routed database. The
scripts and patches of that change, and the digests of the earlier layouts,
stay in the tree outside the build and CI, and run at commit `8b9af47`
(release 1.4): `flow/released/band_window.patch`, `flow/scripts/window_*.tcl`,
`scripts/check_digest.sh` and `flow/released/final_def*.sha256`.

## Documents

- `doc/specification.rst`: function, timing of every event, clocks, resets, floorplan and power grid, with the derivative's figures
- `doc/interface.rst`: ports, registers, tables, and the outcome of colliding requests
- `doc/integration.rst`: views of every level, and what the chip must provide
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the tables of runs and the records of the runs that decided something
