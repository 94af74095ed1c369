# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/slice_routed.png" width="320" alt="swz_slice after detailed routing"> <img src="runs/img/top_routed.png" width="480" alt="swz_top after detailed routing">

The slice after detailed routing (way SRAMs in the south corners with their own M5 straps, replay queue between them, descriptor SRAMs under the input registers, pins on the north edge) and the top after its first detailed routing, M2 to M6 (slices in two rows facing the spine).

**Status: not signed off.** Both levels are routed to GDS. The slice has been through the whole sign-off command and is SIGNOFF OPEN: every check passes but the IR drop (0.94% against 0.6%), which stands in `signoff/pending`. The top has no full signoff verdict yet. Its second full pass (runs/r16) routes without global-route overflow and with 0 router violations, but misses setup at SS by 247 ps and hold by 52 to 59 ps; a partial `signoff run` (no drc, lvs or function checks) was run on it at landing (runs/excerpts/swz_top_r16_signoff_partial.txt). The RTL is frozen at 6b08276 (runs/r14). The misses are listed below.

## Targets and results

Slice figures are from `signoff run signoff/swz_slice.toml` on the slice of 4addf8d (runs/excerpts/swz_slice_signoff.txt) and our own checks on it (runs/excerpts/swz_slice_own_checks.txt); top figures from the flow's reports of the routed top of d197b72 (reports/12_sta.txt, 10_grt.txt, 11_drt.txt; runs/r16, runs/excerpts/swz_top_r16_flow.txt), since no full signoff run of the top has finished.

| Target | Required | swz_slice | swz_top | Run |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | OPEN (ir) | no full run; partial run at landing | release runs of this session |
| Setup WNS, func | 0 or better at SS | +8.4 ps SS, +187.4 ps TT, +250.8 ps FF | -247.0 ps SS (TNS -49.3 ns), +62.0 ps FF (flow) | signoff slack |
| Hold WNS, func | 0 or better at FF | +31.0 ps SS, +17.6 ps TT, +2.3 ps FF | -52.0 ps SS, -58.8 ps FF (TNS -12.9 ns at FF; flow) | signoff slack |
| Setup and hold, shift (100 MHz) | met | setup +4,945 ps SS, hold +2.3 ps FF | not read | signoff slack |
| Router violations, DRC | none | 0, deck clean | 0 router violations; overflow 0 at global route; deck not run | signoff routing, drc |
| Antenna | none | not applicable (the kit has no antenna rules) | flow check 0; the kit has no antenna rules | signoff antenna |
| Static IR drop | 0.6% slice, 2.4% top | 0.94% VDD, 0.90% VSS (miss) | 3.14% VDD, 2.69% VSS at slices 3 and 4 (miss; partial signoff run of r16) | signoff ir |
| Power, workload | reported | 37.0 mW (32.8 mW of it the locked SRAM figures) | power check passes (partial run of r16); its figure was not read at landing | signoff power |
| Clock insertion | 600 ps in all, 300 top, 250 slice | 175 to 236 ps at SS, pin to any flop or SRAM | slice pins 252.5 to 284.7 ps, top flops 127.5 to 553.7 ps at SS (flow, routed and extracted; flat check not run) | `make check-clock` |
| Placed instances | about 22,000 per slice, 15,000 top, 190,000 in all | 23,038 (21,770 cells, 1,263 taps, 5 SRAMs) | 43,928 before fill (34,415 logic cells; flow report); about 228,200 in all, 20% over 190,000 (miss) | `make check-sizes`, flow reports |
| SLVT share | at most 35% per level | 3.9% of logic cells | 5.6% of logic cells | flow reports |
| Utilization, outline | slice 52% at start; top about 2:1, channels at most 12 um | 51.9% at floorplan, 60.0% routed | 448.4 x 254.1 um (1.76:1), channels 11.23 um | r02, r03 |
| Throughput | 512 GB/s all-hit window | 512.0 GB/s (bench `workload`) | | signoff bench |
| Random lanes | about 62% of peak | 316.2 GB/s (61.8%) | | signoff bench |
| Hit latency | at most 13 cycles | 12 cycles | | `make check-latency` |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches over the RTL | | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | slice 86.7%, top 96.7%; control 100% | | signoff mutants |
| Rules check | zero trunk, padding and reserved-track violations | 14 trunk segments (5.9 um) below M5; padding 0; tracks 0 | 71 trunk segments (40.7 um) below M6; padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| Scan | every chain shifts | 4 chains of 731 | 8 top chains stitched (779 or 780 on sclk, 102 on hclk); shift run on the final top not run | `make gates` |
| Control outputs after reset | never unknown | 4 of 4 known | not run on the final top (21 of 21 on a stitched placed top) | `make gates` |

The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes.

## Misses and weaknesses

- **Top not closed.** Setup -247 ps at SS (TNS -49.3 ns), hold -52 ps at SS and -59 ps at FF after routing (runs/r16). Setup is lost on long top wires that only global routing shows (-21 ps at the tree stage, -307 ps at global routing); the top has no repair after global routing yet, which the slice has. The hold repair stopped at its 10% cap.
- **Top slew and IR (partial signoff run of r16):** 1,273 pins over the 320 ps slew limit at SS; the worst (1.89 ns) are the 116 constant output ports' buffers, all fed from one tie cell in the spine, so each needs a tie cell of its own beside it. Static IR 3.14% VDD and 2.69% VSS against 2.4%, worst at slices 3 and 4.
- **Top clocks (partial signoff run of r16):** port-register skew 88 ps at SS against 50 ps (469 of 1,854 port registers over); clock-pin slew 189 ps at TT against 60 ps on 3 pins, worst slice_req_data[153]_reg.
- **Top trunk:** 71 clock-trunk segments (40.7 um) below M6 after routing the trunk first (238 in r15). The top's trunk nets carry no double-spacing rule: with it, global routing does not converge (runs/r16).
- **Top signoff not run in full.** Only a partial run (no drc, lvs, function, mutants or coverage groups) was made on the r16 top; no verdict is claimed. Flat timing and the flat insertion check across both levels were not run on the final top, nor the gate simulations, or IR and power at the top.
- **Duplicated code:** the slice's global routing stage still holds its own copy of the trunk-first routing that the top now takes from flow/scripts/trunk_route.tcl; it is to switch at the slice's next rerun, kept as is so that the signed-off slice stays valid.
- **Slice IR drop** 0.94% VDD and 0.90% VSS against 0.6% (pending). Denser M6 supply lines met it only at 42 ps of setup on the fill-to-valid path (r13); registering the fill's set index would make room.
- **Rules check, slice:** 14 clock-trunk segments (5.9 um) below M5; routing the trunk first took it from 71.
- **Instance count:** about 228,200 in all against about 190,000; the top is 43,928 against about 15,000.
- **Insertion at the top:** slice pins to 284.7 ps (300 ps share) and top flops to 553.7 ps (600 ps) at SS in the flow's report of r16; the flat check across both levels was not run on it.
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

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; and `signoff run --early` on the placed slice and on the top's synthesized netlist. It took 9 min 39 s on a clean clone of 7f8a638.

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
