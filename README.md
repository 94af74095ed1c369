# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/top_layout.png" width="560" alt="swz_top of run r28 from its GDS">

The top of run r28 (4a7b2c8) from its merged GDS, drawn by `flow/scripts/top_picture.py`: the slices in two rows with their cells in grey and their SRAM outlines, the top's own cells in gold in the spine and the port rows, channels, M4 green, M5 teal, M6 red and M7 violet, supply lines faint. `runs/img/top_layout_spine.png` shows the middle of the spine.

**Status:** run r28 (runs/r28_release.rst), `make signoff THREADS=8` from an empty build folder at 4a7b2c8. `swz_slice` is SIGNOFF PASS (28 checks, and 29 under the release bars). **`swz_top` is SIGNOFF FAIL on one item, port skew at SS**: 51.0 ps against 50 ps, on lane 4's L2 data registers behind a trim buffer of the clock tree stage. Port skew passes at TT and FF, and the top meets setup and hold at every corner in both modes (setup +17.8 ps at SS, hold +13.3 ps at FF). Every other step of the run passes, the hand-off included, except the rules check at both levels. **The design is not signed off and release 1.0 has not been declared.** The misses are listed in `signoff/pending`.

## Targets and results

Figures of run r28 at 4a7b2c8 (runs/r28_release.rst): `signoff run signoff/NAME.toml --record` (runs/excerpts/swz_slice_r28_signoff.txt, runs/excerpts/swz_top_r28_signoff.txt), the top's flow reports (runs/excerpts/swz_top_r28_flow.txt) and our own checks (runs/excerpts/swz_r28_own_checks.txt). The slice's figures equal those of r23 to r27.

| Target | Required | swz_slice (r28) | swz_top (r28) | Check |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 28 checks; release bars pass (29) | **FAIL** on clocks (port skew at SS), 29 other checks pass; release bars fail on clocks only (30 pass) | signoff |
| Setup WNS, func | 0 or better | +6.7 ps SS, +239.0 TT, +295.5 FF | +17.8 ps SS, +144.1 TT, +195.8 FF | signoff slack |
| Hold WNS, func and shift | 0 or better | +25.5 ps SS, +13.7 TT, +2.9 FF | +33.6 ps SS, +22.3 TT, +13.3 FF | signoff slack |
| Port-register skew | 50 ps | 12.1 ps at SS | **51.0 ps at SS** (8 of 1,855 port registers over); TT and FF pass | signoff clocks |
| Flat timing across both levels | met at SS and FF | | passes at SS and FF in both modes: setup +9.7 ps at SS, hold +3.9 ps at FF; across slice pins setup +27.3 ps at SS and hold +15.7 ps at FF | `make check-flat-timing` |
| Slice views against flat timing | within 10 ps | | pass at SS and FF in both modes: all 3,293 endpoints, worst 5.9 ps | `make check-boundary` |
| Router violations, DRC, LVS | none | 0, deck clean, no open | 0, deck clean, no open | signoff routing, drc, lvs |
| Slew, capacitance | none over | 0 pins over | 0 pins over | signoff electrical |
| Clock-pin slew | 60 ps at TT | 28.9 ps | 44.5 ps | signoff clocks |
| Static IR drop | 1.0% slice, 2.0% top | 0.95% (6.6 mV) | 1.78% (12.4 mV) | signoff ir |
| Clock insertion | 600 ps in all, 300 top, 250 slice | passes at SS, TT and FF in both modes | passes at SS, TT and FF in both modes | `make check-clock` |
| Placed instances | about 23,000 per slice, 45,600 top, 230,000 in all, within 10% (first estimates 22,000, 15,000, 190,000) | 23,039, +0.2% | 47,966 (38,462 cells, 9,504 taps), +5.2%; 232,278 in all, +1.0% | `make check-sizes` |
| Outline | slice 8,300 um2, top 115,000 um2 | 97.6 x 84.5 um (8,251 um2) | 448.4 x 254.6 um (114,171 um2), channels 11.23 um | signoff goals, `make check-sizes` |
| Hit latency | at most 13 cycles | 12 cycles | | `make check-latency` |
| Rules check | zero trunk, padding and reserved-track violations | fails: 4 trunk segments (2.7 um) below M5; padding 0; tracks 0 | fails: 28 trunk segments (22.1 um) below M6; padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| Scan and four-state reset | every chain shifts; outputs known | pass | pass | `make gates` |
| Mutant proofs | every survivor argued by a proof | 9 of 9 | | `make mutant-proofs` |
| Hand-off views | built and read back | pass | pass; 100 files in the manifest (runs/r28_release/handoff_manifest.tsv) | `make handoff` |

Throughput (512.0 GB/s all-hit), random lanes, coverage and mutants are judged by signoff's bench, coverage and mutants checks. The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes.

## What is closed and what is open

Closed:

- **Top setup and hold** (runs/s13_spine_x2.rst, runs/r27_release.rst, runs/r28_release.rst): each L2 lane's X2 stage is held in the spine under its word select during global placement (design review finding F2), and the ECO keeps 15 ps more hold margin on paths from input ports. r27 and r28 meet setup and hold at every corner in both modes in the sign-off command and in our flat timing at SS and FF.
- **Flow against signoff** (runs/s14_port_reference.rst): the flow's sessions on routed databases read the SDC before the parasitics, so the port budgets took a reference register 32 ps later than signoff's. They now read the parasitics first. On r27's top the flow's final timing then equals the sign-off command's in func at every corner (setup +17.3 ps at SS, where it read -15.1 ps). The fix came after r28, which still read +14.9 ps against signoff's +17.8 ps.
- **Top instance count**: 47,966 placed instances in r28, +5.2% from the plan.
- **Slice views against flat timing** (runs/s11_view_pair.rst): the boundary check reads the slice's early and late view pair, within 5.9 ps on every endpoint in r28.
- **The slice** passes the sign-off command in r23 and r25 to r28 with the same figures.
- **Hand-off** in a full build: r28 built and read back every view of both levels.
- **Integration figures**, **top ECO**, **mutant proofs** as before.

Open:

- **Port skew at the top** (runs/r28_release.rst, `signoff/pending`): 51.0 ps at SS against 50 ps. The clock tree stage's feed of late far buffers from higher in their tree took it from 78.7 ps (r27) to 51.0 ps. The eight registers over are lane 4's L2 data registers, whose clock passes a trim buffer that the clock tree stage placed to delay their leaf on placement parasitics, where routing had already made the leaf late. The top ECO's first round now takes such trim buffers off late port registers' clock paths (6fe47a9). Trial s14b ran it on r28's routed top, and there the sign-off command's timing checks pass, with port skew at 47.0 ps, setup +16.0 ps at SS and hold +13.7 ps at FF (runs/s14_port_reference.rst). It has not run in a full `make signoff`, which is the next step.
- **Flow against signoff in shift mode** (runs/s14_port_reference.rst): the flow's shift session reads setup +812 ps and hold +37.0 ps at SS on r27's top, where the sign-off command reads +212.0 ps and +29.6 ps (its worst shift paths are the func ones). The cause was not found.
- **Rules check** (runs/r19_trunk_rules.rst to runs/s12_top_rebuild.rst): 28 trunk segments below M6 at the top after the ECO and the trunk repair (r27: 27), 4 below M5 in the slice. Both rows stay in `signoff/pending`.
- **Sign-off command, one view per corner** (`signoff/pending`, row `boundary-views`, reason 'tool:'): the sign-off command (1.6d, tried again in session s14) times a hardened block by one Liberty view per corner and does not judge flat timing. Our flat timing check and boundary check stand in.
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

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; the timing-view writer and the trunk splice on bad inputs that each must reject; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; `signoff run --early` on the placed slice and on the top's synthesized netlist; and the mutant proofs. A clean clone of b6f505e passed it with an empty HOME (`ci: 11 passed, 0 failed`, about 12 minutes on eight cores); the later commit changes this line only.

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
