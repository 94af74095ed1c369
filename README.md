# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/slice_routed.png" width="320" alt="swz_slice after detailed routing"> <img src="runs/img/top_routed.png" width="480" alt="swz_top after detailed routing">

The slice after detailed routing (way SRAMs in the south corners with their own M5 straps, replay queue between them, descriptor SRAMs under the input registers, pins on the north edge) and the top after detailed routing and the timing ECO in run r18, M2, M4, M5 and M6 (slices in two rows facing the spine).

**Status: not signed off.** Both levels are routed to GDS and have been through the whole sign-off command. The slice is SIGNOFF OPEN: every check passes but the IR drop (0.95% against 0.6%, runs/r18), which stands in `signoff/pending`. The top is SIGNOFF OPEN (runs/r18, runs/excerpts/swz_top_r18_signoff.txt): drc, clocks (clock-pin slew 48.1 ps at TT, port-register skew 41.3 ps), IR (1.78%) and routing now pass; open under `signoff/pending` are slack (setup -43.5 ps at SS, hold -8.6 ps at FF) and slew (293 pins at SS), and levels is open on the slice's open verdict. The RTL is frozen at 6b08276 (runs/r14). The misses are listed below.

## Targets and results

Slice figures are from `signoff run signoff/swz_slice.toml -j 4 --record` on the slice of run r18 (075547b; runs/excerpts/swz_slice_signoff.txt), whose netlist, LEF and timing views are those of 4addf8d, and our own checks on it (runs/excerpts/swz_slice_own_checks.txt, on 4addf8d; clock insertion, the rules check and the gate-level runs again on r18, in runs/excerpts/swz_top_r18_own_checks.txt); top figures from `signoff run signoff/swz_top.toml -j 10 --record` on the routed top of r18 (a190051, a37cd32; runs/excerpts/swz_top_r18_signoff.txt), the flow's reports of that run (runs/excerpts/swz_top_r18_flow.txt) and our own checks on it (runs/excerpts/swz_top_r18_own_checks.txt).

| Target | Required | swz_slice | swz_top | Run |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | OPEN (ir) | OPEN: slack, electrical (slew), levels; 27 checks pass | r18 |
| Setup WNS, func | 0 or better at SS | +8.4 ps SS, +264.5 ps TT, +305.5 ps FF | -43.5 ps SS (156 endpoints, 2.70 ns in all), +67.9 ps TT, +115.1 ps FF | signoff slack |
| Hold WNS, func | 0 or better at FF | +31.0 ps SS, +17.6 ps TT, +2.3 ps FF | +17.4 ps SS, +4.9 ps TT, -8.6 ps FF (173 endpoints, 0.50 ns in all; req6_data into u_request6) | signoff slack |
| Flat timing across both levels | met at SS and FF | | setup -97.4 ps at SS in func (u_slice0/core_reset_reg into u_registers.u_fault_queue, across slice pins; 161 endpoints, 4 of them across slice pins), passes in shift and at FF; hold -3.7 ps at FF in func and shift (req6_data into u_request6, 31 endpoints), passes at SS; paths across slice pins meet hold (+22.8 ps at FF) | `make check-flat-timing` |
| Setup and hold, shift (100 MHz) | met | setup +4,945 ps SS, hold +2.3 ps FF | setup +165.6 ps SS; hold +17.4 ps SS, +2.9 ps TT (srst_n into the reset synchronizer), -8.6 ps FF (the func miss) | signoff slack |
| Router violations, DRC | none | 0, deck clean | 0 router violations, overflow 0; deck clean in its sampled windows (M4.W.3 gone) | signoff routing, drc |
| Antenna | none | not applicable (the kit has no antenna rules) | not applicable; flow check 0 | signoff antenna |
| Static IR drop | 0.6% slice, 2.4% top | 0.95% VDD, 0.91% VSS (miss) | 1.78% VDD (12.4 mV), 1.70% VSS (passes) | signoff ir |
| Power, workload | reported | 37.0 mW (32.8 mW of it the locked SRAM figures) | 309.3 mW (each slice at its own 37.04 mW) | signoff power |
| Clock insertion | 600 ps in all, 300 top, 250 slice | 175 to 236 ps at SS, pin to any flop or SRAM | flat, at SS: slice pins 267.2 to 289.8 ps, slice trees 150.9 to 212.5 ps, top registers 396.1 to 495.7 ps, every sink within 600 ps; passes at SS, TT, FF in both modes | `make check-clock` |
| Placed instances | about 22,000 per slice, 15,000 top, 190,000 in all | 23,038 (21,770 cells, 1,263 taps, 5 SRAMs) | 45,627 (36,123 cells, 9,504 taps); 229,931 in all, +21.0% on 190,000 (miss) | `make check-sizes` |
| SLVT share | at most 35% per level | 3.9% of logic cells | 8.7% of logic cells | `make check-sizes` |
| Utilization, outline | slice 52% at start; top about 2:1, channels at most 12 um | 51.9% at floorplan, 60.0% routed | 448.4 x 254.6 um (1.76:1), channels 11.23 um | `make check-sizes` |
| Throughput | 512 GB/s all-hit window | 512.0 GB/s (bench `workload`) | | signoff bench |
| Random lanes | about 62% of peak | 316.2 GB/s (61.8%) | | signoff bench |
| Hit latency | at most 13 cycles | 12 cycles | | `make check-latency` |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches over the RTL | | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | slice 86.7%, top 96.7%; control 100% | | signoff mutants |
| Rules check | zero trunk, padding and reserved-track violations | 14 trunk segments (5.9 um) below M5; padding 0; tracks 0 | 580 trunk segments (956.1 um) below M6 (197 before the timing ECO); padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| Scan | every chain shifts | 4 chains of 731 | 40 chains shift through the final top and its slices, lengths as stitched | `make gates` |
| Control outputs after reset | never unknown | 4 of 4 known | 21 of 21 known on the final top | `make gates` |

The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes.

## Misses and weaknesses

- **Top setup and hold (runs/r18).** Setup -43.5 ps at SS (156 endpoints, 2.70 ns in all; -124.8 ps in r17), from u_crossbar.u_x1_4 into the crossbar lanes' input registers, after the timing ECO's sizing; the ECO's own reading after its repairs was -38.5 ps, on a clock gate's enable (u_request5.u_main_gate), and why the routed result reads 5 ps worse elsewhere was not read. Hold -8.6 ps at FF in func and shift (173 endpoints) on req6_data into u_request6, where the flow's extraction read -0.4 ps. Shift hold on srst_n passes since the ECO's shift-mode repair.
- **Top slew:** 293 pins over the 320 ps limit at SS (worst 534 ps), 98 at TT, 94 at FF. The repair after global routing runs before the second routing, and the timing ECO repairs no slew: on the extraction, repair_design put a repeater beside its driver that drove 45.7 fF once routed (trial on r17, runs/r18).
- **Top trunk:** 580 clock-trunk segments (956.1 um) below M6 after the timing ECO, 197 (99.0 um) before it: the ECO's detailed routing routes trunk nets again on any layer. Holding them as special nets through it, as the trunk-first routing holds the other nets, is the next change and was not run. The top's trunk nets carry no double-spacing rule: with it, global routing does not converge (runs/r16).
- **Flat timing (our own check, runs/excerpts/swz_top_r18_own_checks.txt):** setup -97.4 ps at SS in func on u_slice0's core_reset register into u_registers.u_fault_queue.record_vpn[27], a path across the slice's pins that the top's signoff run, on the slice's timing view, does not show as its worst (-43.5 ps elsewhere); why the view and the flat netlist differ on it was not read this session. Hold -3.7 ps at FF on req6_data into u_request6, as signoff's (-8.6 ps).
- **Levels:** the top's levels check is open because the slice's own verdict is open (its IR row).
- **Duplicated code:** the slice's global routing stage still holds its own copy of the trunk-first routing that the top now takes from flow/scripts/trunk_route.tcl; the slice's rerun in r18 (from its grid stage) kept that copy, so that only the grid vias changed.
- **Slice IR drop** 0.95% VDD and 0.91% VSS against 0.6% (pending; 0.94% before the macro-pin vias lost a cut row to M4.W.3 in r18). Denser M6 supply lines met it only at 42 ps of setup on the fill-to-valid path (r13); registering the fill's set index would make room.
- **Rules check, slice:** 14 clock-trunk segments (5.9 um) below M5; routing the trunk first took it from 71.
- **Instance count:** 229,931 in all against about 190,000 (+21.0%); the top is 45,627 (36,123 cells, 9,504 taps) against about 15,000.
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

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; and `signoff run --early` on the placed slice and on the top's synthesized netlist. It took about 11 minutes (10 min 52 s) on a clean clone of 74a1aed with an empty HOME.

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
