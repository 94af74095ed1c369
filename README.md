# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/top_layout.png" width="560" alt="swz_top of run r19 from its GDS">

The top of run r19 (e5ea95d) from its merged GDS, drawn by `flow/scripts/top_picture.py`: the slices in two rows with their cells in grey and their SRAM outlines, the top's own cells in gold in the spine, port rows and channels, M4 green, M5 teal, M6 red and M7 violet, supply lines faint. `runs/img/top_layout_spine.png` shows the middle of the spine.

**Status: the slice is signed off, the top is not.** `swz_slice` is SIGNOFF PASS on run r19 (28 checks pass). `swz_top` is not signed off: its run r19 misses setup at SS by 86.4 ps (135 endpoints, on a request port's clock gate and the crossbar's transit into lane 6), port-register skew by 1.0 to 5.6 ps at every corner, clock-pin slew at TT on 2 pins and slew on 6 pins, and its verdict is SIGNOFF FAIL because a pending row (hold) no longer has a miss under it. The misses are in `signoff/pending` and below. Release 1.0 has not been made.

## Targets and results

Slice figures: `signoff run signoff/swz_slice.toml --record -j 4` on the slice of run r19 (c680282; runs/excerpts/swz_slice_r19_signoff.txt). Top figures: `signoff run signoff/swz_top.toml --record -j 8` on the top of run r19 (e5ea95d; runs/excerpts/swz_top_r19_signoff.txt), the flow's report of that run and our own checks on it (runs/excerpts/swz_top_r19_own_checks.txt). How the run went, and which commit each stage ran, is in runs/r19_closure.rst.

| Target | Required | swz_slice (r19) | swz_top (r19) | Check |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS | FAIL: slack, clocks (and a stale pending row); OPEN: electrical; levels passes | signoff |
| Setup WNS, func | 0 or better | +6.7 ps SS, +239.0 TT, +302.2 FF | -86.4 ps SS (135 endpoints, 2.27 ns in all), +22.5 TT, +73.4 FF | signoff slack |
| Hold WNS, func and shift | 0 or better | +25.6 ps SS, +13.9 TT, +3.1 FF | +15.8 ps SS, +9.4 TT, +4.5 FF, the same in shift | signoff slack |
| Flat timing across both levels | met at SS and FF | | setup -68.1 ps at SS in func (72 endpoints; crossbar into lane 6), -26.1 ps on the worst path across slice pins (scan_in[28] into u_slice7); hold -2.9 ps at FF (19 endpoints, req6_data into u_request6); passes at SS in shift | `make check-flat-timing` |
| Slice view against flat, paths across slice pins | within 10 ps | | setup out of the slices within 10 ps; setup into them off by up to 89.2 ps where the pin's slew is high; hold off by up to 67.6 ps (one clock-to-output table per pin) | `make check-boundary` (fails) |
| Router violations, DRC | none | 0, deck clean | 0, deck clean | signoff routing, drc |
| Static IR drop | 1.0% slice, 2.0% top | 0.95% VDD, 0.91% VSS | 1.78% VDD (12.4 mV), 1.70% VSS | signoff ir |
| Slew, capacitance | none over | 0 pins over (worst 277.8 ps at SS) | 6 pins over at SS (worst 503 ps at slice_req_data[373]_reg/D), 6 at TT, 5 at FF (293 at SS in r18); capacitance 0 over | signoff electrical |
| Clock insertion | 600 ps in all, 300 top, 250 slice | 172.5 to 211.6 ps at SS | flat, at SS: slice pins 251.2 to 289.8 ps, slice trees 149.9 to 189.6 ps, every sink 399.2 to 551.3 ps; passes at SS, TT, FF in both modes | `make check-clock` |
| Clock-pin slew, port skew | 60 ps at TT; 50 ps | pass | 62.5 ps at TT on 2 pins; port skew 51.0 ps SS, 54.5 ps TT, 55.6 ps FF | signoff clocks |
| Placed instances | about 23,000 per slice, 45,600 top, 230,000 in all, within 10% (first estimates 22,000, 15,000, 190,000) | 23,039, +0.2% | 48,125 (38,621 cells, 9,504 taps), +5.5%; 232,437 in all, +1.1% | `make check-sizes` |
| SLVT share | at most 35% | 3.2% | 7.7% | `make check-sizes` |
| Outline | slice 8,300 um2, top 115,000 um2 | 97.6 x 84.5 um (8,251 um2) | 448.4 x 254.6 um (114,171 um2), channels 11.23 um | signoff goals, `make check-sizes` |
| Hit latency | at most 13 cycles | 12 cycles | | `make check-latency` |
| Rules check | zero trunk, padding and reserved-track violations | 9 trunk segments (3.2 um) below M5; padding 0; tracks 0 | 541 trunk segments below M6; padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| Scan and four-state reset | every chain shifts; outputs known | pass | pass | `make gates` |
| Mutant proofs | every survivor argued by a proof | 9 of 9 (3 proofs, 3 covers, 3 cases that must fail) | | `make mutant-proofs` |
| Hand-off views | built and read back | built, read back | built, read back | `make handoff` |

Throughput (512.0 GB/s all-hit), random lanes (316.2 GB/s, 61.8%), coverage and mutants are judged by signoff's bench, coverage and mutants checks, which pass at both levels. The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes.

## What is closed and what is open

Closed in run r19:

- **Slice** signed off. Its slew miss of the first pass (4 pins up to 345 ps) is closed by the routed slice's driver sizing in its ECO (`flow/scripts/eco_slew.tcl`).
- **Slice views** (runs/r19_boundary_view.rst): they had been written with no wire loads, since the extraction never reached the timer; `flow/scripts/abstract.tcl` now reads its SPEF back. The port gates of req_ready, out_valid, miss_valid and flt_valid run from a flop of their own (`ports_enabled`); flat timing no longer fails on the reset flop's path.
- **Hold** at the top passes at every corner in both modes in signoff; the flow's final report now times one corner per session as signoff does (runs/r19_hold_correlation.rst).
- **Instance count** against the corrected plan (runs/r19_instance_count.rst), **mutant proofs** committed (runs/r19_mutant_proofs.rst), **hand-off views** (`make handoff`, doc/integration.rst).

Open:

- **Top setup at SS** (runs/r19_top_setup.rst): -86.4 ps in signoff on req5_valid into its request port's clock gate, -68.1 ps in the flow on the crossbar's transit from u_x1_4 into lane 6's port register. The ECO's sizing read +3.0 ps before routing and the routed result came 71 ps worse; that loss was not read. The transit needs a structural fix (a spine register, or a clock tree in which the gate tree and the register tree share their path).
- **Top clocks:** port-register skew 51.0 ps at SS, 54.5 ps at TT and 55.6 ps at FF against 50 ps (11, 21 and 38 registers), and clock-pin slew 62.5 ps at TT on 2 lane-port registers.
- **Top slew:** 6 pins over 320 ps at SS (worst 503 ps, request-port data into slice_req_data registers), 5 or 6 at TT and FF; 293 in r18.
- **Rules check** (runs/r19_trunk_rules.rst): the trunk is routed again below its layers by the later routing at both levels; holding it through detailed routing crashed the router.
- **Boundary check** fails: the slice views' input checks are single values that ignore the pin's slew, and each output has one clock-to-output table, so hold across slice pins is judged only by flat timing.
- **Flat hold** -2.9 ps at FF on req6_data input paths, where signoff passes.
- **Stale pending row:** hold at the top now passes, so its pending row makes signoff FAIL; it is taken out after this run.
- **Build folder:** the slice's ECO script moved into a file of its own during the run, so a `make` at the last commit runs the slice's ECO and everything after it again. One `make signoff` from an empty folder at the last commit was not run.

## RTL freeze

The RTL was frozen at 6b08276 (runs/r14). One change came after it: the slice's port gates take the flop `ports_enabled` (d1939ea), called for by the boundary view record of r19 (design review finding F1). Its reset behaviour is unchanged, and the testbench's reset runs pass.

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
| `make check-targets`, `make check-targets-cases` | instance counts, SLVT share, utilization, outline and channels, hit latency, flat insertion delay and clock slew, flat timing, the slice views against flat timing, and their bad inputs |
| `make handoff` | the hand-off views of both levels in `build/handoff`, each read back, with a manifest (doc/integration.rst) |
| `make mutant-proofs` | the SBY proofs behind the slice mutants that the testbench cannot kill, and the mutated copies that must fail |
| `make coverage` | signoff's line and branch coverage of the RTL |
| `sh tb/run.sh [tests]` | the twelve testbench runs on the RTL without signoff |
| `make model` | the two Murphi protocol models |

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; and `signoff run --early` on the placed slice and on the top's synthesized netlist; and the mutant proofs. It took about 11 minutes (11 min 19 s) on a clean clone of a8509ae with an empty HOME, with the mutant proofs (`make mutant-proofs`) among its nine steps.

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
