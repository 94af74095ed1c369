# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/top_layout.png" width="560" alt="swz_top of run r36 from its GDS">

The top of run r36 (70c4e03) from its merged GDS, drawn by `flow/scripts/top_picture.py`: the slices in two rows with their cells in grey and their SRAM outlines, the top's own cells in gold in the spine and the port rows, channels, M4 green, M5 teal, M6 red and M7 violet, supply lines faint. `runs/img/top_layout_spine.png` shows the middle of the spine.

**Status:** the design is not signed off, because the top fails our rules check: 6 trunk segments (7.4 um) below M6 on four nets, listed with their cause in `signoff/pending` (row `top-rules`). Every figure below is of run r36 (runs/r36_release.rst): `make signoff THREADS=8` from an empty build folder at 70c4e03 laid out both levels, and its release run, `make signoff THREADS=8` in the same build folder at cb4fc3b with every flow stage up to date, ran every check on that one layout. Both levels pass the sign-off command (slice 28 checks, top 30) and its release bars (slice 29, top 31). Of the release run's 15 steps, 14 pass; `make top-rules` fails.

## Targets and results

Figures of run r36's release run (runs/r36_release.rst), from the excerpts of `runs/r36_release/excerpts.sh`: the sign-off command's runs (runs/excerpts/swz_slice_r36_signoff.txt, runs/excerpts/swz_top_r36_signoff.txt), its release bars (runs/excerpts/swz_slice_r36_release_bars.txt, runs/excerpts/swz_top_r36_release_bars.txt), the target checks (runs/excerpts/swz_r36_targets.txt), our other checks (runs/excerpts/swz_r36_own_checks.txt) and the release run's output (runs/excerpts/swz_r36_release.txt).

| Target | Required | swz_slice | swz_top | Check |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 28 checks; release bars PASS, 29 | PASS, 30 checks; release bars PASS, 31 | signoff |
| Setup WNS, func | 0 or better | +10.0 ps SS, +261.2 TT, +302.1 FF | +11.7 ps SS, +144.8 TT, +209.2 FF | signoff slack |
| Setup WNS, shift | 0 or better | +4,936.5 ps SS | +244.2 ps SS | signoff slack |
| Hold WNS, func and shift | 0 or better | +28.5 ps SS, +16.3 TT, +10.0 FF | +36.2 ps SS, +19.7 TT, +8.0 FF | signoff slack |
| Port-register skew | 50 ps (sclk), 100 ps (hclk) | 15.9 ps at SS | 34.8 ps sclk, 46.0 ps hclk at SS | signoff clocks |
| Flat timing across both levels | met at SS and FF | | passes at SS and FF in both modes (setup +11.7 ps at SS, hold +8.0 ps at FF, both on top paths; across slice pins setup +27.4 ps at SS, hold +15.1 ps at FF) | `make check-flat-timing` |
| Slice views against flat timing | within 10 ps | | all 3,293 endpoints within 9.0 ps | `make check-boundary` |
| Router violations, DRC, LVS | none | 0, deck clean on 36 of 90 windows, no open or short | 0, deck clean on 240 of 1,196 windows, no open or short | signoff routing, drc, lvs |
| Slew, capacitance | none over | 0 pins over | 0 pins over (worst slew 286.5 ps at SS) | signoff electrical |
| Clock-pin slew | 60 ps at TT | 28.5 ps | 34.4 ps | signoff clocks |
| Static IR drop | 1.0% slice, 2.0% top | 0.95% (6.7 mV) | 1.81% VDD (12.7 mV), 1.62% VSS (11.3 mV) | signoff ir |
| Clock insertion | 600 ps in all, 300 top, 250 slice | passes in both modes (175.3 to 228.6 ps at SS) | passes in both modes at SS, TT and FF (343.9 to 467.7 ps at SS; slice trunks 192.9 to 220.9 ps) | `make check-clock` |
| Placed instances | about 23,000 per slice, 45,600 top, 230,000 in all, within 10% (first estimates 22,000, 15,000, 190,000) | 23,154, +0.7% | 47,587, +4.4%; 232,819 in all, +1.2% | `make check-sizes` |
| Outline | slice 8,300 um2, top 115,000 um2 | 8,262.5 um2 | 114,368 um2 | signoff goals, `make check-sizes` |
| Hit latency | at most 13 cycles | 12 cycles (signoff bench) | 12 cycles port to port | signoff bench, `make check-latency` |
| Rules check | zero trunk, padding and reserved-track violations | passes: trunk 0, padding 0, tracks 0 | **fails**: 6 trunk segments (7.4 um) below M6; padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| M8 and M9 feature length | no edge under 40 nm (M8.L.1, M9.L.1) | passes: no M8 or M9 | passes: 200 M8 and 96 M9 shapes, no edge under 40 nm | `make slice-feature-length`, `make top-feature-length`, and in CI `make top-grid-feature-length` |
| Scan and four-state reset | every chain shifts; outputs known | pass: 4 chains | pass: 40 chains | `make gates` |
| Mutant proofs | every survivor argued by a proof | pass | | `make mutant-proofs` |
| Hand-off views | built and read back | pass; 330 reserved M6 tracks clear | pass, 102 files in the manifest; 2,640 reserved M6 and 2,345 M7 tracks clear | `make handoff`, `make handoff-cases` |
| Bad inputs of our checks | each rejected | rules cases pass (trunk layer case: 9 of 10 nets low, trunk 323, 5 after the ECO's trunk repair, 0 after stage `12_trunk_layers`) | target cases pass | `make check-rules-cases`, `make check-targets-cases` |

Throughput (512.0 GB/s all-hit), random lanes, the backlog drain after refused edges, coverage and mutants are judged by signoff's bench, coverage and mutants checks. The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes. The sign-off command's drc runs the flow's deck on a sample of 10 um windows, as it notes; our feature length check measures M8 and M9 over the whole GDS.

## What is closed and what is open

Closed, each with its record:

- **M8 feature length at the top** (runs/s21_feature_length.rst): the grid stage runs the M8 straps to the outermost VIA78's M8 shape, so no via stands past a strap's end. The feature length check rejects a via 3 nm past a strap's end (`make feature-length-case`), and CI runs it on the top's grid stage alone (`make top-grid-feature-length`).
- **Tall textures in the testbench** (runs/s21_feature_length.rst): the `miptail` run also sends requests to every mip of ten textures whose mip 0 is 256 or 512 tiles high, so a mip base that loses bit 3 of a mip's height in tiles fails it.
- **The four repairs of session s16** (runs/s16_repairs.rst): the replay queue releases one entry a cycle; the AHB bridge keeps `ahb_hreadyout` high in reset and outside its data phase and answers an access taken during reset with ERROR; the hand-off abstracts leave the reserved tracks open; the constraint check has no allowance for the miss arbiter's `mshr[3]` registers.
- **The top's sign-off** (runs/r33_release.rst): stage `12_slew` moves the loads that the ECO's net split left behind a far slew buffer back to their own driver, stage `12_bumps` puts the bump columns so that each slice's centre line lies between a VDD and a VSS column, and the committed IR sources follow the build.
- **The slice's rules check** (runs/r32_release.rst): the trunk repair leaves no trunk segment below M5 in the slice.
- **Top setup and hold** (runs/s13_spine_x2.rst to runs/r33_release.rst): each L2 lane's X2 stage is held in the spine under its word select during global placement (design review finding F2), and the ECO keeps 15 ps more hold margin on paths from input ports.
- **Port skew at the top** (runs/s14_port_reference.rst): the top ECO's first round takes the clock tree stage's trim buffers off the clock paths of late port registers.
- **Flow against signoff** (runs/s14_port_reference.rst, runs/s15_shift_clock_gates.rst): the flow's sessions read the parasitics before the SDC, and scan_en's case moves past its buffer tree in shift.
- **Slice views against flat timing** (runs/s11_view_pair.rst): the boundary check reads the slice's early and late view pair; each view is written in a session with one corner loaded.
- **Release run order** (runs/r36_release.rst): the top's rules check ends before the hand-off copies its report.
- **Trunk layer case** (runs/r36_release.rst): a net that the router keeps on its layers is named and left out, and the case still fails unless the ECO's trunk repair leaves trunk segments that stage `12_trunk_layers` then mends.
- **Integration figures**, **top ECO**, **mutant proofs** as before.

Open:

- **Top rules check** (`signoff/pending`, row `top-rules`; runs/r19_trunk_rules.rst to runs/r36_release.rst): 6 trunk segments (7.4 um) below M6, all on the four trunk nets that stage `12_trunk_layers` kept on their routing from the ECO after its first pass and does not route again. Two of them (`clknet_0_u_request6.main_clock`, `clknet_0_u_request7.spare_clock`) had a router violation in each of their routings where two of their sinks sit either side of an M5 supply strap pair; the check after the splice named the other two (`delaynet_23_sclk`, `clknet_0_u_crossbar.u_x1_4.entry1_clock`). Six attempts were made at this target; r36 has the best figure, and the hand-off and release go on from it.
- **The trunk layer case shows window sharing, not the send-back cascade** (`tests/cases/trunk_layers_low`): the ECO's trunk repair leaves trunk segments in the case, but no net there is sent back, and no net is kept by stage `12_trunk_layers`, which is what leaves the top's segments. The case's outcome depends on the router's thread count; `make check-rules-cases` runs it at four threads.
- **`trunk_layer_procs.tcl` repeats the trunk tracing and wire-below test of `trunk_hold.tcl`**, because sharing them reruns both levels' ECO stages.
- **The ECO's net split** (`split_slew_nets` in `flow/scripts/top_eco_repairs.tcl`) hangs every load of a split net on the new buffer, also those beside the old driver. Stage `12_slew` mends what this leaves over the slew limit; the split itself is not mended, because that reruns the top's ECO.
- **The bump columns are moved after routing**: the grid stage still draws the old columns, and stage `12_bumps` replaces the M9 straps, their vias and the bump sites on the routed top. Both new stages repeat code of the stages before them (the grid stage's via rule in `top_bumps.tcl`, the ECO's router set-up and DRT-1231 retry in `top_slew.tcl` and `top_slew.sh`), because moving it into shared files reruns those stages.
- **Sign-off command, one view per corner** (`signoff/pending`, row `boundary-views`, reason 'tool:'): the sign-off command (1.6d) times a hardened block by one Liberty view per corner and does not judge flat timing. Our flat timing check and boundary check stand in.
- **Sign-off command, sampled drc** (`signoff/pending`, row `drc-feature-length`, reason 'tool:'): its drc runs the deck on a sample of windows and passed a GDS whose grid stage drew 800 M8 edges of 3 nm. Our feature length check stands in.
- **The slice's ECO does not repeat across builds from equal inputs** (runs/r32_release.rst, runs/s21_feature_length.rst): the cause was not traced.
- **Limits of our own checks:** the top's constraint check reads only the SS view; the backlog test's drain limits were set from measurements of the mended queue; mutant survivor 17 (`rtl/top/swz_top.v:154`) is argued, not proved, and so is survivor 5 of the top's draw (`rtl/slice/swz_address_generator.v:275`, `s3_tail_offset_lower[0]` stuck at 0, which every mip tail slot base leaves at 0); the `srst_n` window figures were checked only at the functional clock periods; the Murphi models are not cycle-accurate on the register file's read latency.
- **OpenROAD reads a stage script as it runs:** a script edited during a run goes on from the same offset in the new text, so runs must use a checkout that nobody edits.

## RTL freeze

The RTL was frozen at 6b08276 (runs/r14). Two changes came after it. The slice's port gates take the flop `ports_enabled` (d1939ea), called for by the boundary view record of r19 (design review finding F1). In e6276ee (runs/s16_repairs.rst) the slice's replay queue lets an S7 entry into its head stage beside the last entry of its register file, so that it releases one entry a cycle whenever it holds one (interface specification, Stalls, bypasses and ordering, rule 8), and the AHB bridge keeps `ahb_hreadyout` high in reset and outside its data phase and answers with ERROR every access that it takes while either domain shows reset (interface specification, Clocks and resets). The testbench's runs pass on both.

## Required tools

- `signoff`, the project's sign-off command. Only `SIGNOFF PASS` is signed off.
- Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`
- rumur, for `make model` (Debian package)

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`scripts/ci_checks.sh`) |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, then our own checks (`scripts/signoff.sh`; the slice's sign-off runs beside the top's flow, and the checks on the final databases in three chains side by side) |
| `make slice-gds`, `make slice-abstract` | the slice through scan stitching, clock tree, routing, the timing ECO, the trunk nets below M5 routed again (`12_trunk_layers`), fill and GDS, and its views for the top |
| `make top-gds`, `make top-sources` | the top on the slice's views through the same stages, then on the routed top the slew ECO (`12_slew`), the bump columns (`12_bumps`), the trunk nets below M6 routed again (`12_trunk_layers`) and the hold ECO by threshold swaps (`12_hold`), and signoff's IR sources under the bumps |
| `make slice-rules`, `make top-rules`, `make check-rules-cases` | the manufacturability rules check on each routed database, and the bad databases it must reject |
| `make slice-feature-length`, `make top-feature-length`, `make feature-length-case` | every edge of M8 and M9 in each level's GDS against the 40 nm feature length, and a strap end with a via standing past it, which the check must reject |
| `make top-grid-feature-length` | the top's floorplan and grid stages on the slice views that the build holds, streamed without the slices' layout, and the feature length check on that grid |
| `make gates` | scan shift through every chain and the four-state reset simulation on the final netlists |
| `make check-targets`, `make check-targets-cases` | instance counts, SLVT share, utilization, outline and channels, hit latency, flat insertion delay and clock slew, flat timing, the slice views against flat timing, and their bad inputs |
| `make handoff`, `make handoff-cases` | the hand-off views of both levels in `build/handoff`, with the timing view pair, each read back, with a manifest (doc/integration.rst), and bad copies that the read-back must reject |
| `make slice-view-pair` | the slice's early and late timing views at each corner, which the boundary check reads |
| `make integration-figures`, `make integration-figures-case` | the pin, bump-site and top-grid figures of the integration notes from the top's final database, in `build/integration/figures.txt`, and the slice's database, which it must reject |
| `make mutant-proofs` | the SBY proofs behind the slice mutants that the testbench cannot kill, and the mutated copies that must fail |
| `make coverage` | signoff's line and branch coverage of the RTL |
| `sh tb/run.sh [tests]` | the twelve testbench runs on the RTL without signoff |
| `sh tests/slice/run.sh` | the slice smoke testbench under Verilator at 12 and 4 miss slots, with the backlog drain after `out_ready` refusals |
| `make model` | the two Murphi protocol models |

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; the timing-view writer and the trunk splice on bad inputs that each must reject; the feature length check on a strap end with a via 3 nm past it, which it must reject, and on the same strap with the via inside; the slice smoke testbench at 12 and 4 miss slots; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; `signoff run --early` on the placed slice and on the top's synthesized netlist; the top's floorplan and grid on the slice's early views, with the feature length check on the grid's GDS; the top's constraint check on that netlist with the slice's early views, and on a view without the `miss_mshr[3]` arc, which it must reject; and the mutant proofs. A clean clone of 4b34588 passed it with an empty HOME (`ci: 16 passed, 0 failed`, in 22 minutes on four cores beside the top's release bars).

## Scripts of earlier runs

The scripts and patches under `runs/` belong to the runs and trials whose records stand beside them. None is part of the build or of CI, and run r36's layout uses none of them. Each runs on the databases that its record names, with the tree at the commit given here, which is the commit that added it unless the row names another.

| Files | What they do | Commit |
|---|---|---|
| `runs/r17_rename_trim.tcl` | renames the clock trim buffers and nets of r17's routed top to Verilog names | c95e599 |
| `runs/r21_predict.tcl` | slew, capacitance and register arrival spread of a routed top at one corner | 36566bf |
| `runs/r27_release/far_arrivals.tcl` | clock arrivals of the registers behind far buffers | f8cd17e |
| `runs/r28_release/clock_path.tcl`, `excerpts.sh` | one capture clock path; excerpts of r28 | df99f96 |
| `runs/r29_release/excerpts.sh` | report excerpts of a `make signoff` run (also those of r32) | 9f484d4 |
| `runs/r32_release/excerpts.sh` | report excerpts of r32's `make signoff` run | 0d01b0b |
| `runs/r33_release/excerpts.sh` | report excerpts of r33's `make signoff` run, in r33's build folder | b6af639 |
| `runs/r34_trunk_layers/excerpts.sh` | report excerpts of r34's stages, sign-off runs, rules and target checks, in r34's build folder | 78b331d |
| `runs/r35_trunk_rounds/excerpts.sh` | report excerpts of r35's stages, sign-off runs, rules check, trunk layer case and target checks, in r35's build folder | 94ab6e1 |
| `runs/s10_boundary_pair/` | slice view pair by hand on r23; `view_design.diff` patches the boundary check | b971515 |
| `runs/s10_held_route/` | the trunk held through the top's detailed routing on r23's global route | dd4f32d |
| `runs/s11_r25_top_setup/` | queries and what-if repairs on copies of r25's top | 254238a |
| `runs/s11_trunk_drops/` | trunk cells off the M5 straps and dense M7 strips cut back; `flow.diff` applies to d114fa6 | 0d6b5eb |
| `runs/s12_top_rebuild/` | the top ECO's route pass with every signal net cleared, and the rest of r26's preview | scripts of 599c9b5, added in 7006cf0 |
| `runs/s13_spine_x2/` | place and slack queries of the lanes' X2 stage | 913f370 |
| `runs/s14_port_reference/` | the port budgets' reference registers on a routed top | 1c41d82 |
| `runs/s15_shift_clock_gates/` | shift timing of a routed top before and after the gated-register fix | 497437d |
| `runs/s18_trunk_layers/` | trials for the top's trunk segments: `flow.diff` (a stage that routes low trunk nets again, the guide lift in the global routing stage, and a slice case), untested in a full build; rules-check listings of r33 and trial s18a | `flow.diff` applies to 442ba5c |
| `runs/s21_feature_length/pdn_trial.sh` | the top's floorplan and grid stages on the slice's early views, streamed to GDS, and the feature length check (trial s21) | 70c4e03; run in a checkout of 5c27455 with `check_feature_length.py` of 2af175c added, and in one of 2af175c |
| `runs/s21_feature_length/excerpts.sh` | report excerpts of r36's top flow and of the own checks that had ended in session s21, in r36's build folder | 26e18fe |
| `runs/r36_release/excerpts.sh` | report excerpts of r36's release run, its release bars and its target checks, in r36's build folder | added with the excerpts of r36's release run |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | `slice/`, `top/`, `common/` (SRAM, register-file, clock-gate and synchronizer wrappers), `macros/` (simulation models that follow the macros' LEF pins) |
| `tb/`, `model/` | testbench, reference model, Murphi models |
| `flow/` | synthesis and OpenROAD scripts by stage, settings by stage, SDC by level and mode |
| `signoff/` | signoff configurations; the `*.limits.toml` files are the specification's and are not edited here |
| `designs/` | design descriptions of both levels |
| `doc/` | the plan, the interface specification, the design review, models and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
