# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/top_layout.png" width="560" alt="swz_top of run r27 from its GDS">

The top of run r27 (f59b780) from its merged GDS, drawn by `flow/scripts/top_picture.py`: the slices in two rows with their cells in grey and their SRAM outlines, the top's own cells in gold in the spine and the port rows, channels, M4 green, M5 teal, M6 red and M7 violet, supply lines faint. `runs/img/top_layout_spine.png` shows the middle of the spine.

**Status:** run r27 (runs/r27_release.rst), `make signoff THREADS=8` from an empty build folder at f59b780: `swz_slice` SIGNOFF PASS (28 checks), and **`swz_top` SIGNOFF FAIL on one check, port skew** (78.7 ps at SS against 50 ps, on four port registers behind a far group's two clock buffers). The top meets setup and hold at every corner in both modes in the sign-off command (setup +17.3 ps at SS, hold +12.3 ps at FF), for the first time since run r23. The hand-off step stopped on a script fault; with the fix (996717d) it built and read back every view from r27's databases. The rules check still fails at both levels (`signoff/pending`). The clock tree stage now feeds such far groups from higher in their tree (e14bc33, e86c401), which has been run only through the clock tree stage. **The design is not signed off and release 1.0 has not been declared.**

## Targets and results

Figures of run r27 at f59b780 (runs/r27_release.rst): `signoff run signoff/NAME.toml --record` (runs/excerpts/swz_slice_r27_signoff.txt, runs/excerpts/swz_top_r27_signoff.txt), the top's flow reports (runs/excerpts/swz_top_r27_flow.txt) and our own checks (runs/excerpts/swz_r27_own_checks.txt). The slice's figures equal r23's and r25's.

| Target | Required | swz_slice (r27) | swz_top (r27) | Check |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 28 checks | **FAIL** on clocks (port skew), 29 other checks pass; `--release` not run | signoff |
| Setup WNS, func | 0 or better | +6.7 ps SS, +239.0 TT, +295.5 FF | +17.3 ps SS, +131.2 TT, +198.7 FF | signoff slack |
| Hold WNS, func and shift | 0 or better | +25.5 ps SS, +13.7 TT, +2.9 FF | +29.6 ps SS, +20.7 TT, +12.3 FF | signoff slack |
| Port-register skew | 50 ps | 12.1 ps at SS | **78.7 ps at SS** (4 of 1,855 port registers over), 66.0 TT, 58.7 FF | signoff clocks |
| Flat timing across both levels | met at SS and FF | | passes at SS and FF in both modes: setup +9.7 ps at SS, hold +3.9 ps at FF; across slice pins setup +31.4 ps at SS and hold +13.4 ps at FF | `make check-flat-timing` |
| Slice views against flat timing | within 10 ps | | pass at SS and FF in both modes: all 3,293 endpoints, worst 5.8 ps | `make check-boundary` |
| Router violations, DRC, LVS | none | 0, deck clean, no open | 0, deck clean, no open | signoff routing, drc, lvs |
| Slew, capacitance | none over | 0 pins over | 0 pins over | signoff electrical |
| Clock-pin slew | 60 ps at TT | 28.9 ps | 46.7 ps | signoff clocks |
| Static IR drop | 1.0% slice, 2.0% top | 0.95% (6.6 mV) | 1.78% (12.4 mV) | signoff ir |
| Clock insertion | 600 ps in all, 300 top, 250 slice | passes at SS, TT and FF in both modes | passes at SS, TT and FF in both modes | `make check-clock` |
| Placed instances | about 23,000 per slice, 45,600 top, 230,000 in all, within 10% (first estimates 22,000, 15,000, 190,000) | 23,039, +0.2% | 47,886 (38,382 cells, 9,504 taps), +5.0%; 232,198 in all, +1.0% | `make check-sizes` |
| Outline | slice 8,300 um2, top 115,000 um2 | 97.6 x 84.5 um (8,251 um2) | 448.4 x 254.6 um (114,171 um2), channels 11.23 um | signoff goals, `make check-sizes` |
| Hit latency | at most 13 cycles | 12 cycles | | `make check-latency` |
| Rules check | zero trunk, padding and reserved-track violations | fails: 4 trunk segments (2.7 um) below M5; padding 0; tracks 0 | fails: 27 trunk segments (10.4 um) below M6; padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| Scan and four-state reset | every chain shifts; outputs known | pass | pass | `make gates` |
| Mutant proofs | every survivor argued by a proof | 9 of 9 | | `make mutant-proofs` |
| Hand-off views | built and read back | r27's step stopped on FLW-0102; with 996717d's fix, built again from r27's databases and every read-back passes | as for the slice; 100 files in the manifest (runs/r27_release/handoff_manifest.tsv) | `make handoff` |

Throughput (512.0 GB/s all-hit), random lanes, coverage and mutants are judged by signoff's bench, coverage and mutants checks. The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes.

## What is closed and what is open

Closed:

- **Top setup and hold** (runs/s13_spine_x2.rst, runs/r27_release.rst): each L2 lane's X2 stage is now held in the spine under its word select during global placement, so the lane's arbitration path no longer crosses the south slice row twice (design review finding F2). With the ECO's input hold margin, r27's top meets setup and hold at every corner in both modes in the sign-off command, and in our flat timing at SS and FF.
- **Top instance count**: 47,886 placed instances in r27, +5.0% from the plan, with the ECO's hold margin back from 20 to 15 ps and 15 ps more on paths from input ports only.
- **Slice views against flat timing** (runs/s11_view_pair.rst, runs/r25_release.rst): the boundary check reads the slice's early and late view pair.
- **The slice** passes the sign-off command in r23, r25, r26 and r27 with the same figures.
- **The top's flow repeats itself**: r27's top gave the same figures as trial s13b, on r26's slice, at the clock tree stage, at global routing and in the ECO's first round (runs/s13_spine_x2.rst).
- **Integration figures**, **top ECO**, **mutant proofs** as before.

Open:

- **Port skew at the top** (runs/r27_release.rst): four port registers (`u_fill_return.beat_id[0]`, `[1]`, `axi_araddr[6]`, `[11]`) take their clock through a far group's feed buffer and far buffer, and come 78.7 ps after the port registers' mean at SS. The clock tree stage now feeds such far buffers from higher in their tree (e14bc33, e86c401); on r27's placement it fed 7 far buffers again at the clock tree stage, and no top with it has been routed.
- **The lanes' X2 clock, tried and taken out** (runs/s13_spine_x2.rst): three trim buffers ahead of each X2 clock gate (913f370) gave the X2 registers a later clock. Trial s13c with them, signed off by hand, read setup +4.7 ps at SS, port skew 58.9 ps and 17 scan-enable pins at 330.5 ps of slew, with about 1,200 more cells than r27, so they were taken out again (cc770bd).
- **Hand-off in a full build**: r27's hand-off step stopped on FLW-0102, because the view writer's slew limit reached the supply pins too. The fix (996717d) built and read back every view from r27's databases, but has not run inside a full `make signoff` yet.
- **Flow against signoff on setup at SS**: the flow's final timing reads -15.1 ps on `scan_in[28]` into `u_slice7`, where the sign-off command reads +17.3 ps on the same path. The port budgets' reference registers differ between the two sessions (392.2 ps in signoff's).
- **Rules check** (runs/r19_trunk_rules.rst to runs/s12_top_rebuild.rst): 27 trunk segments below M6 at the top after the ECO and the trunk repair (r25: 144, the s12 preview: 52), 4 below M5 in the slice. Both rows stay in `signoff/pending`.
- **Sign-off command, one view per corner** (`signoff/pending`, row `boundary-views`, reason 'tool:'): the sign-off command (1.6d, tried again this session) times a hardened block by one Liberty view per corner and does not judge flat timing. Our flat timing check and boundary check stand in.
- **OpenROAD reads a stage script as it runs:** a script edited during a run goes on from the same offset in the new text, so runs must use a checkout that nobody edits.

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
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, then our own checks (`scripts/signoff.sh`; the slice's sign-off runs beside the top's flow, and the checks on the final databases in three chains side by side) |
| `make slice-gds`, `make slice-abstract` | the slice through scan stitching, clock tree, routing, the timing ECO, fill and GDS, and its views for the top |
| `make top-gds`, `make top-sources` | the top on the slice's views through the same stages, and signoff's IR sources under the bumps |
| `make slice-rules`, `make top-rules`, `make check-rules-cases` | the manufacturability rules check on each routed database, and the bad databases it must reject |
| `make gates` | scan shift through every chain and the four-state reset simulation on the final netlists |
| `make check-targets`, `make check-targets-cases` | instance counts, SLVT share, utilization, outline and channels, hit latency, flat insertion delay and clock slew, flat timing, the slice views against flat timing, and their bad inputs |
| `make handoff`, `make handoff-cases` | the hand-off views of both levels in `build/handoff`, with the timing view pair, each read back, with a manifest (doc/integration.rst), and bad copies that the read-back must reject |
| `make slice-view-pair` | the slice's early and late timing views at each corner, which the boundary check reads |
| `make integration-figures`, `make integration-figures-case` | the pin, bump-site and top-grid figures of the integration notes from the top's final database, in `build/integration/figures.txt`, and the slice's database, which it must reject |
| `make mutant-proofs` | the SBY proofs behind the slice mutants that the testbench cannot kill, and the mutated copies that must fail |
| `make coverage` | signoff's line and branch coverage of the RTL |
| `sh tb/run.sh [tests]` | the twelve testbench runs on the RTL without signoff |
| `make model` | the two Murphi protocol models |

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; the timing-view writer and the trunk splice on bad inputs that each must reject; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; `signoff run --early` on the placed slice and on the top's synthesized netlist; and the mutant proofs. A clean clone of 91641c3 passed it with an empty HOME (`ci: 11 passed, 0 failed`, about 11 minutes on seven cores beside a build); the later commits change records and documents only.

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
