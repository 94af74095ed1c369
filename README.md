# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/slice_routed.png" width="320" alt="swz_slice after detailed routing"> <img src="runs/img/top_routed.png" width="480" alt="swz_top after detailed routing">

The slice after detailed routing (way SRAMs in the south corners with their own M5 straps, replay queue between them, descriptor SRAMs under the input registers, pins on the north edge) and the top after detailed routing in run r17, M2, M4, M5 and M6 (slices in two rows facing the spine).

**Status: not signed off.** Both levels are routed to GDS and have been through the whole sign-off command. The slice is SIGNOFF OPEN: every check passes but the IR drop (0.94% against 0.6%), which stands in `signoff/pending`. The top is SIGNOFF FAIL (runs/r17, runs/excerpts/swz_top_r17_signoff.txt): 25 checks pass, among them IR (1.78%), port-register skew (41.8 ps) and routing; it fails slack (setup -124.8 ps at SS, hold -7.8 to -22.8 ps), clock-pin slew at TT (125.6 ps against 60 ps), electrical (292 slew pins at SS) and DRC (M4.W.3 on the slice's macro-strap vias), and levels is open on the slice's open verdict. Those misses were written into `signoff/pending` after that run. The RTL is frozen at 6b08276 (runs/r14). The misses are listed below.

## Targets and results

Slice figures are from `signoff run signoff/swz_slice.toml` on the slice of 4addf8d (runs/excerpts/swz_slice_signoff.txt) and our own checks on it (runs/excerpts/swz_slice_own_checks.txt); top figures from `signoff run signoff/swz_top.toml --record` on the routed top of r17 (76b5cdc, 5d9f7ba, renamed by runs/r17_rename_trim.tcl; runs/excerpts/swz_top_r17_signoff.txt), the flow's reports of that run (runs/excerpts/swz_top_r17_flow.txt) and our own checks on it (runs/excerpts/swz_top_r17_own_checks.txt).

| Target | Required | swz_slice | swz_top | Run |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | OPEN (ir) | FAIL: drc, slack, clocks, electrical; levels open | r10 to r13; r17 |
| Setup WNS, func | 0 or better at SS | +8.4 ps SS, +187.4 ps TT, +250.8 ps FF | -124.8 ps SS (284 endpoints, 7.33 ns in all); TT and FF pass (flow: +105.1 ps FF) | signoff slack |
| Hold WNS, func | 0 or better at FF | +31.0 ps SS, +17.6 ps TT, +2.3 ps FF | -7.8 ps SS, -11.4 ps TT, -22.8 ps FF (243 endpoints, 1.27 ns in all) | signoff slack |
| Flat timing across both levels | met at SS and FF | | setup -135.7 ps at SS in func (scan_in[12] into u_slice3's chain; 298 endpoints), passes at FF; hold -3.2 ps SS and -16.7 ps FF in func, -59.1 ps SS and -41.2 ps FF in shift; paths across slice pins meet hold (+15.4 ps at FF) | `make check-flat-timing` |
| Setup and hold, shift (100 MHz) | met | setup +4,945 ps SS, hold +2.3 ps FF | setup passes; hold -63.8 ps SS (srst_n to the reset synchronizer), -47.2 ps FF | signoff slack |
| Router violations, DRC | none | 0, deck clean | 0 router violations, overflow 0; deck: 4,534 M4.W.3 markers on the slice's macro-strap vias in 234 sampled windows | signoff routing, drc |
| Antenna | none | not applicable (the kit has no antenna rules) | not applicable; flow check 0 | signoff antenna |
| Static IR drop | 0.6% slice, 2.4% top | 0.94% VDD, 0.90% VSS (miss) | 1.78% VDD (12.4 mV), 1.70% VSS (passes) | signoff ir |
| Power, workload | reported | 37.0 mW (32.8 mW of it the locked SRAM figures) | 309.2 mW (each slice at its own 37.04 mW) | signoff power |
| Clock insertion | 600 ps in all, 300 top, 250 slice | 175 to 236 ps at SS, pin to any flop or SRAM | flat, at SS: slice pins 268.4 to 286.2 ps, slice trees 150.9 to 212.7 ps, top registers 394.0 to 498.3 ps, every sink within 600 ps; passes at SS, TT, FF in both modes | `make check-clock` |
| Placed instances | about 22,000 per slice, 15,000 top, 190,000 in all | 23,038 (21,770 cells, 1,263 taps, 5 SRAMs) | 45,118 (35,614 cells, 9,504 taps); 229,422 in all, +20.7% on 190,000 (miss) | `make check-sizes` |
| SLVT share | at most 35% per level | 3.9% of logic cells | 8.0% of logic cells | `make check-sizes` |
| Utilization, outline | slice 52% at start; top about 2:1, channels at most 12 um | 51.9% at floorplan, 60.0% routed | 448.4 x 254.6 um (1.76:1), channels 11.23 um | `make check-sizes` |
| Throughput | 512 GB/s all-hit window | 512.0 GB/s (bench `workload`) | | signoff bench |
| Random lanes | about 62% of peak | 316.2 GB/s (61.8%) | | signoff bench |
| Hit latency | at most 13 cycles | 12 cycles | | `make check-latency` |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches over the RTL | | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | slice 86.7%, top 96.7%; control 100% | | signoff mutants |
| Rules check | zero trunk, padding and reserved-track violations | 14 trunk segments (5.9 um) below M5; padding 0; tracks 0 | 184 trunk segments (113.1 um) below M6; padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| Scan | every chain shifts | 4 chains of 731 | 40 chains shift through the final top and its slices, lengths as stitched | `make gates` |
| Control outputs after reset | never unknown | 4 of 4 known | 21 of 21 known on the final top | `make gates` |

The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes.

## Misses and weaknesses

- **Top not closed (runs/r17).** Setup -124.8 ps at SS (284 endpoints), on the crossbar lanes' input registers and u_fill_return.half_table: long top wires (a 55-load net of 96 ps wire on the worst path) and 71 ps of skew between launch and capture leaves that the routes bring back after the tree stage's trim. Hold -7.8 ps (SS) to -22.8 ps (FF) in func, and -63.8 ps at SS in shift on srst_n into the sclk reset synchronizer. The next step is a timing ECO stage on the routed top, as the slice has; none was run at the top.
- **Top slew and capacitance:** 292 pins over the 320 ps limit at SS (worst 542 ps), one pin at 23.2 fF against 23.04 fF; the repair after global routing ran before the second routing.
- **Top clock-pin slew:** 125.6 ps at TT against the kit's 60 ps on 14 of 5,568 pins (u_crossbar.u_lane_0.u_port.in_data[57]_reg), registers on the tree stage's split leaves.
- **DRC M4.W.3:** 4,534 markers in 234 of 1,170 sampled windows of the top, on the 96 nm tall M4 pads of the slice's M5-to-macro-pin vias (via4_5_216_96_2_1 over the SRAMs). The slice's own drc run did not flag them. The slice's grid vias must change, then both levels run again.
- **Top trunk:** 184 clock-trunk segments (113.1 um) below M6 (71 in r16). The clock trim's 454 chain nets drive only buffers, so the check counts them as trunk nets, but the flow gives the trunk rule before the trim, so they are neither given it nor routed first. The top's trunk nets carry no double-spacing rule: with it, global routing does not converge (runs/r16).
- **Top's renamed databases:** r17's trim named its cells and nets 9_cts_trim_R_N, no Verilog identifier; runs/r17_rename_trim.tcl renamed them in the routed databases before extraction, GDS and signoff, and flow/scripts/clock_trim.tcl now gives the new names itself. The flow has not been run again from the clock tree with that change.
- **Flat timing (our own check, runs/excerpts/swz_top_r17_own_checks.txt):** setup -135.7 ps at SS in func, the worst from scan_in[12] into u_slice3's scan chain (6 endpoints across slice pins), which signoff's timing on the slice's view does not show as its worst; hold misses as signoff's (srst_n into the reset synchronizer in shift, req4_data to u_request4 at FF).
- **Levels:** the top's levels check is open because the slice's own verdict is open (its IR row).
- **Duplicated code:** the slice's global routing stage still holds its own copy of the trunk-first routing that the top now takes from flow/scripts/trunk_route.tcl; it is to switch at the slice's next rerun, kept as is so that the signed-off slice stays valid.
- **Slice IR drop** 0.94% VDD and 0.90% VSS against 0.6% (pending). Denser M6 supply lines met it only at 42 ps of setup on the fill-to-valid path (r13); registering the fill's set index would make room.
- **Rules check, slice:** 14 clock-trunk segments (5.9 um) below M5; routing the trunk first took it from 71.
- **Instance count:** 229,422 in all against about 190,000 (+20.7%); the top is 45,118 (35,614 cells, 9,504 taps) against about 15,000.
- **Top IR is measured with each slice as one load** fed in at the middle of its M6 supply pins; the grid over the slices' centre lines was made denser for that (runs/r17), and the drop inside a slice is checked only at the slice's own level.
- **Mutants:** four slice mutants survive and are argued unreachable (runs/r11_r12); one top mutant (a tail-offset bit that is always 0) is equivalent. The two SBY proofs behind the arguments were run on copies of the RTL in a build folder and are not committed.
- **Hold margin in the slice** is +2.3 ps at FF, under the 4 to 6 ps that flat timing is said to cost.
- Known from the first session: ahb_hreadyout is low in reset and for three cycles after; the flow's shift-mode STA leaves gated flops unclocked; the SDC finds the bridge's held flops by flat names.

## RTL freeze

The RTL under `rtl/` and the design descriptions are frozen at commit 6b08276, recorded in runs/r14. A later change must name the report, review finding or failing test that calls for it.

## Required tools

- `signoff`, the project's sign-off command. Only `SIGNOFF PASS` is signed off.
- Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`
- rumur, for `make model` (Debian package)

## Use

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs (`scripts/ci_checks.sh`) |
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, then our own checks (`scripts/signoff.sh`) |
| `make slice-gds`, `make slice-abstract` | the slice through scan stitching, clock tree, routing, the timing ECO, fill and GDS, and its views for the top |
| `make top-gds`, `make top-sources` | the top on the slice's views through the same stages, and signoff's IR sources under the bumps |
| `make slice-rules`, `make top-rules`, `make check-rules-cases` | the manufacturability rules check on each routed database, and the bad databases it must reject |
| `make gates` | scan shift through every chain and the four-state reset simulation on the final netlists |
| `make check-targets`, `make check-targets-cases` | instance counts, SLVT share, utilization, outline and channels, hit latency, flat insertion delay and clock slew, flat timing, and their bad inputs |
| `make coverage` | signoff's line and branch coverage of the RTL |
| `sh tb/run.sh [tests]` | the twelve testbench runs on the RTL without signoff |
| `make model` | the two Murphi protocol models |

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; and `signoff run --early` on the placed slice and on the top's synthesized netlist. It took about 10 minutes (9 min 53 s) on a clean clone of cf24218 with an empty HOME.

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
