# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/top_layout.png" width="560" alt="swz_top of run r23 from its GDS">

The top of run r23 from its merged GDS, drawn by `flow/scripts/top_picture.py`: the slices in two rows with their cells in grey and their SRAM outlines, the top's own cells in gold in the spine and the port rows, channels, M4 green, M5 teal, M6 red and M7 violet, supply lines faint. `runs/img/top_layout_spine.png` shows the middle of the spine.

**Status:** the last full build is run r23 (runs/r23_release.rst), `make signoff THREADS=8` from an empty build folder at cbbb116, the first with the slice's tabled timing views, the hand-off read-back at the wrapper's level and the trunk repair at the end of each ECO stage. The commits after it change the flow only in comments. `swz_slice` is SIGNOFF PASS (28 checks) and `swz_top` is SIGNOFF PASS (30 checks), and both pass with the release bars (`--release`: 29 and 31 checks, nothing open). Every hand-off view is built and read back. Two of our own checks still fail on r23, so **the design is not signed off and release 1.0 has not been declared**: the rules check (119 trunk segments below M6 at the top, 4 below M5 in the slice) and the slice views against flat timing (`check-boundary`). Their rows are in `signoff/pending`.

## Targets and results

Slice figures: `signoff run signoff/swz_slice.toml --record` in run r23 (runs/excerpts/swz_slice_r23_signoff.txt). Top figures: `signoff run signoff/swz_top.toml --record` in run r23 (runs/excerpts/swz_top_r23_signoff.txt), the flow's final timing (runs/excerpts/swz_top_r23_flow.txt) and our own checks (runs/excerpts/swz_r23_own_checks.txt). Release bars: runs/excerpts/swz_r23_release.txt. All at commit cbbb116.

| Target | Required | swz_slice (r23) | swz_top (r23) | Check |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 28 checks; with `--release` 29 | PASS, 30 checks; with `--release` 31 | signoff |
| Setup WNS, func | 0 or better | +6.7 ps SS, +239.0 TT, +302.4 FF | +10.2 ps SS, +120.9 TT, +188.5 FF | signoff slack |
| Hold WNS, func and shift | 0 or better | +25.5 ps SS, +13.7 TT, +2.9 FF | +17.0 ps SS, +8.0 TT, +2.9 FF | signoff slack |
| Flat timing across both levels | met at SS and FF | | setup +9.7 ps at SS, hold +2.9 ps at FF, in both modes | `make check-flat-timing` |
| Slice views against flat timing | within 10 ps | | fails, in both modes: setup at SS on 64 scan-port endpoints (+20.3 ps), hold at SS on 1,343 (+64.5 ps), setup at FF on 324 (+45.3 ps), hold at FF on 64 scan-port endpoints (-13.3 ps) | `make check-boundary` |
| Router violations, DRC, LVS | none | 0, deck clean, no open | 0, deck clean, no open net of 41,270 | signoff routing, drc, lvs |
| Slew, capacitance | none over | 0 pins over (worst 277.8 ps at SS) | 0 pins over (worst 294.1 ps at SS) | signoff electrical |
| Clock-pin slew at TT | 60 ps | 28.9 ps | 54.5 ps | signoff clocks |
| Port-register skew | 50 ps | 12.1 ps at SS | 44.1 ps at SS | signoff clocks |
| Static IR drop | 1.0% slice, 2.0% top | 0.95% VDD, 0.91% VSS | 1.78% VDD (12.4 mV), 1.70% VSS | signoff ir |
| Clock insertion | 600 ps in all, 300 top, 250 slice | 172.5 to 211.6 ps at SS | 371.4 to 485.6 ps at SS | `make check-clock` |
| Placed instances | about 23,000 per slice, 45,600 top, 230,000 in all, within 10% (first estimates 22,000, 15,000, 190,000) | 23,039, +0.2% | 49,122 (39,618 cells, 9,504 taps), +7.7%; 233,434 in all, +1.5% | `make check-sizes` |
| Outline | slice 8,300 um2, top 115,000 um2 | 97.6 x 84.5 um (8,251 um2) | 448.4 x 254.6 um (114,171 um2), channels 11.23 um | signoff goals, `make check-sizes` |
| Hit latency | at most 13 cycles | 12 cycles | | `make check-latency` |
| Rules check | zero trunk, padding and reserved-track violations | fails: 4 trunk segments (2.7 um) below M5; padding 0; tracks 0 | fails: 119 trunk segments (59.3 um) below M6; padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| Scan and four-state reset | every chain shifts; outputs known | pass | pass | `make gates` |
| Mutant proofs | every survivor argued by a proof | 9 of 9 | | `make mutant-proofs` |
| Hand-off views | built and read back | built; every read-back passes | built; every read-back passes (wrapper: 32 figures a mode within 25 ps) | `make handoff` |

Throughput (512.0 GB/s all-hit), random lanes (316.2 GB/s, 61.8%), coverage and mutants are judged by signoff's bench, coverage and mutants checks. The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes.

## What is closed and what is open

Closed:

- **Both levels pass the sign-off command** from one build in an empty folder, with and without the release bars (r23), and every step of `scripts/signoff.sh` ran to its end.
- **Top ECO** (runs/r22_top_eco.rst): every net that the ECO makes gets guides before routing, and the repairs are judged as the routed top reads them, in fresh sessions and, for setup, with SS alone as signoff times it.
- **Top setup, hold, slew, opens and router violations** are met in r23's sign-off run.
- **Flat timing** meets setup and hold at SS and FF in both modes, and the clock insertion delays are within their limits.
- **Hand-off views** (runs/s9_boundary_views.rst, runs/r23_release.rst): built at both levels and each read back; the wrapper read-back agrees with the top's own timing on every figure.
- **Slice views, instance count, mutant proofs** as in r19 (runs/r19_boundary_view.rst, runs/r19_instance_count.rst, runs/r19_mutant_proofs.rst); the views carry the derate and the pin's slew in their input checks since s9.

Open:

- **Rules check** (runs/r19_trunk_rules.rst, runs/s9_trunk_hold.rst, runs/s10_trunk_held_route.rst): the detailed routing stage takes trunk nets below their layers (53 segments after the trunk's own routing at the top, 188 after the stage in r23), and the trunk repair brings the top to 119 and the slice to 4. Three attempts: holding the trunk in the flow's session crashed the router (r19); the trunk repair (s9, in the flow); holding the clean trunk nets through detailed routing from the DEF (trial, not adopted: 177 segments and 667 more design-rule markers). The nets that leave their layers are those whose own routing met the M5 straps and the M6 to M7 via arrays; giving the drops room there before the trunk is first routed has not been tried.
- **Boundary check** (runs/s9_boundary_views.rst, runs/s10_boundary_pair.rst): the four port gates join two registers, and every output pin's early and late arrivals differ, so one clock-to-output arc per output and corner cannot serve both hold at SS and setup at FF. Three attempts: r19, s9, and a trial on r23's databases in which an early and late view pair per corner, read as min and max, agrees with flat timing within 6.2 ps on every endpoint off the scan ports. The scan ports still differ, since the check's two sessions take different reference registers for the port budgets. Neither the pair nor a fixed reference register is in the flow yet.
- **Sign-off command, one view per corner** (`signoff/pending`, row `boundary-views`, reason 'tool:'): the sign-off command times a hardened block by one Liberty view per corner and does not judge flat timing, so its top run keeps the late arcs at SS and the early ones at FF, and reads hold at SS up to 64.5 ps and setup at FF up to 45.3 ps optimistic across slice pins. Our flat timing check (`make check-flat-timing`) stands in, and meets both (hold across slice pins at SS at least 28.5 ps, setup at FF at least 198.7 ps in r23).
- **Repair cost:** the trunk repair took the top's hold at FF from +10.0 ps after the ECO to +2.9 ps in r23, with no timing repair after it; flat hold at FF is also +2.9 ps.
- **ECO routing retry**: a stop on DRT-1231 is retried in the same session after the pin's net loses its wires; in r23 round 1 stopped twice and ended at 2,980 violations, which round 2's routing cleared. Routing again in a new session is the change to make.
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
| `make signoff` | both levels from RTL to GDS, `signoff run` on each, then our own checks (`scripts/signoff.sh`) |
| `make slice-gds`, `make slice-abstract` | the slice through scan stitching, clock tree, routing, the timing ECO, fill and GDS, and its views for the top |
| `make top-gds`, `make top-sources` | the top on the slice's views through the same stages, and signoff's IR sources under the bumps |
| `make slice-rules`, `make top-rules`, `make check-rules-cases` | the manufacturability rules check on each routed database, and the bad databases it must reject |
| `make gates` | scan shift through every chain and the four-state reset simulation on the final netlists |
| `make check-targets`, `make check-targets-cases` | instance counts, SLVT share, utilization, outline and channels, hit latency, flat insertion delay and clock slew, flat timing, the slice views against flat timing, and their bad inputs |
| `make handoff` | the hand-off views of both levels in `build/handoff`, each read back, with a manifest (doc/integration.rst) |
| `make integration-figures`, `make integration-figures-case` | the pin, bump-site and top-grid figures of the integration notes from the top's final database, in `build/integration/figures.txt`, and the slice's database, which it must reject |
| `make mutant-proofs` | the SBY proofs behind the slice mutants that the testbench cannot kill, and the mutated copies that must fail |
| `make coverage` | signoff's line and branch coverage of the RTL |
| `sh tb/run.sh [tests]` | the twelve testbench runs on the RTL without signoff |
| `make model` | the two Murphi protocol models |

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; the timing-view writer and the trunk splice on bad inputs that each must reject; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; `signoff run --early` on the placed slice and on the top's synthesized netlist; and the mutant proofs. It took about 10 minutes on a clean clone of b971515 with an empty HOME (`ci: 11 passed, 0 failed`); later commits change only the records.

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
