# Melilla-SWZ

Melilla-SWZ is the sparse-texture swizzle and translation engine of a console GPU. It takes texel requests on eight lanes, swizzles each into a byte address inside its resource's 64 KB tiles, translates the virtual page through a two-way mapping cache, replays translation misses in order from the page table over AXI, and sends physical line requests through an 8x8 crossbar to eight L2 lanes. It is eight copies of a hardened slice (`swz_slice`) under a top (`swz_top`), on ASAP7 at 1.0 GHz.

<img src="runs/img/top_layout.png" width="560" alt="swz_top of run r25 from its GDS">

The top of run r25 from its merged GDS, drawn by `flow/scripts/top_picture.py`: the slices in two rows with their cells in grey and their SRAM outlines, the top's own cells in gold in the spine and the port rows, channels, M4 green, M5 teal, M6 red and M7 violet, supply lines faint. `runs/img/top_layout_spine.png` shows the middle of the spine.

**Status:** the last full build with verdicts at both levels is run r25 (runs/r25_release.rst): `swz_slice` SIGNOFF PASS (28 checks; `--release` 29), **`swz_top` SIGNOFF FAIL on slack** (setup -42.5 ps at SS on `scan_in[12]` into `u_slice3`, hold -0.9 ps at FF). Session s12 (runs/s12_top_rebuild.rst) put the fixes for those misses into the flow and started run r26 from an empty build folder at da02cd2: the slice is again SIGNOFF PASS (28; `--release` 29) with r25's figures, and the top was stopped in its ECO stage, whose routing stopped on DRT-1231 in r26 and in its preview. In the preview, the slew limit now written into the slice views closed r25's setup miss (+14.9 ps on that path after detailed routing), and the top's flow repeated itself byte for byte through detailed routing. The preview, finished by hand with the ECO's fixes, reads setup -45.7 ps at SS and hold -5.1 ps at FF in the flow's final timing, on other paths; a fix of the clock tree stage (599c9b5) was run to detailed routing only. The rules check still fails. **The design is not signed off and release 1.0 has not been declared.**

## Targets and results

Figures of run r25 at c42826b (runs/r25_release.rst): `signoff run signoff/NAME.toml --record` (runs/excerpts/swz_slice_r25_signoff.txt, runs/excerpts/swz_top_r25_signoff.txt), the top's flow timing (runs/excerpts/swz_top_r25_flow.txt), our own checks (runs/excerpts/swz_r25_own_checks.txt) and the release bars (runs/excerpts/swz_r25_release.txt). The slice's figures equal r23's.

| Target | Required | swz_slice (r25) | swz_top (r25) | Check |
|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS, 28 checks; with `--release` 29 | **FAIL** on slack, 29 other checks pass; `--release` not run | signoff |
| Setup WNS, func | 0 or better | +6.7 ps SS, +239.0 TT, +302.4 FF | **-42.5 ps SS** (one endpoint, `scan_in[12]` to `u_slice3/scan_in[0]`), +66.2 TT, +137.7 FF | signoff slack |
| Hold WNS, func and shift | 0 or better | +25.5 ps SS, +13.7 TT, +2.9 FF | +25.0 ps SS, +8.9 TT, **-0.9 FF** (one endpoint) | signoff slack |
| Flat timing across both levels | met at SS and FF | | **fails:** setup -22.1 ps at SS in func, hold -0.9 ps at FF in both modes (the paths above); across slice pins hold is at least +25.3 ps at SS | `make check-flat-timing` |
| Slice views against flat timing | within 10 ps | | pass at SS and FF in both modes: all 3,293 endpoints, worst +6.8 ps | `make check-boundary` |
| Router violations, DRC, LVS | none | 0, deck clean, no open | 0, deck clean, no open net of 41,165 | signoff routing, drc, lvs |
| Slew, capacitance | none over | 0 pins over (worst 277.8 ps at SS) | 0 pins over (worst 284.0 ps at SS); slice pins carry no limit (618.6 ps at `u_slice3/scan_in[0]`) | signoff electrical |
| Clock-pin slew at TT | 60 ps | 28.9 ps | 50.4 ps | signoff clocks |
| Port-register skew | 50 ps | 12.1 ps at SS | 47.9 ps at SS | signoff clocks |
| Static IR drop | 1.0% slice, 2.0% top | 0.95% VDD, 0.91% VSS | 1.78% VDD (12.4 mV), 1.70% VSS | signoff ir |
| Clock insertion | 600 ps in all, 300 top, 250 slice | 172.5 to 211.6 ps at SS | 368.4 to 523.8 ps at SS | `make check-clock` |
| Placed instances | about 23,000 per slice, 45,600 top, 230,000 in all, within 10% (first estimates 22,000, 15,000, 190,000) | 23,039, +0.2% | 49,017 (39,513 cells, 9,504 taps), +7.5%; 233,329 in all, +1.4% | `make check-sizes` |
| Outline | slice 8,300 um2, top 115,000 um2 | 97.6 x 84.5 um (8,251 um2) | 448.4 x 254.6 um (114,171 um2), channels 11.23 um | signoff goals, `make check-sizes` |
| Hit latency | at most 13 cycles | 12 cycles | | `make check-latency` |
| Rules check | zero trunk, padding and reserved-track violations | fails: 4 trunk segments (2.7 um) below M5; padding 0; tracks 0 | fails: 144 trunk segments (64.8 um) below M6; padding 0; tracks 0 | `make slice-rules`, `make top-rules` |
| Scan and four-state reset | every chain shifts; outputs known | pass: 4 chains shift at their stitched lengths; outputs known after reset | pass: 40 chains; outputs known after reset | `make gates` |
| Mutant proofs | every survivor argued by a proof | 9 of 9 | | `make mutant-proofs` |
| Hand-off views | built and read back | built, with the early and late pair at each corner; every read-back passes, the SS pair within 1 ps with output hold compared | built, as for the slice; every read-back passes (wrapper: 32 figures a mode within 25 ps; pair within 1 ps); 100 files in the manifest | `make handoff` |

Throughput (512.0 GB/s all-hit), random lanes (316.2 GB/s, 61.8%), coverage and mutants are judged by signoff's bench, coverage and mutants checks. The SRAM timing views are typical-only, so paths through the SRAMs are estimates, as signoff notes.

## What is closed and what is open

Closed:

- **Slice views against flat timing** (runs/s11_view_pair.rst, runs/r25_release.rst): the slice has an early and a late view at each corner (`make slice-view-pair`), the boundary check reads them as min and max, and its flat session counts the port budgets from the view session's registers. On r25 all 3,293 endpoints across slice pins agree within 6.8 ps at SS and FF in both modes, where r23's single views missed by up to 64.5 ps.
- **Hand-off views** (runs/s11_view_pair.rst, runs/r25_release.rst): built at both levels, with the view pair for the chip, and each read back; the pair's read-back compares output hold too, within 1 ps.
- **Integration figures** (`make integration-figures`): the pin, bump-site and grid figures of the integration notes are printed from the top's database; r23's equal those of r18.
- **The slice** passes the sign-off command with and without the release bars in r25 and again in r26, and its figures equal r23's.
- **Both levels passed the sign-off command** in r23, with the flow of that time, with and without the release bars.
- **The top's flow repeats itself** (runs/s12_top_rebuild.rst): without `optimize_mirroring` at the top, r26 and its preview gave byte-equal databases after the clock tree and detailed routing stages, one with the slice built from scratch and one with r25's.
- **Top ECO** (runs/r22_top_eco.rst), **instance count, mutant proofs** (runs/r19_instance_count.rst, runs/r19_mutant_proofs.rst) as before.

Open:

- **Top slack** (runs/s12_top_rebuild.rst): r25's setup miss at SS on `scan_in[12]` into `u_slice3` came from slice pins without a slew limit; the views now carry 320 ps on every input pin, and the path read +14.9 ps after detailed routing in r26's preview. That preview, finished by hand, misses setup at SS by 45.7 ps on the crossbar's transit into lane 2's port registers and hold at FF by 2.2 ps on AXI read-ID inputs (the sign-off command on the preview; every other check that had ended passed, electrical and clocks among them). No top with the clock tree stage's fix (599c9b5) has been routed to GDS: in a trial to detailed routing the crossbar's transit into lane 2's port registers reads -147.4 ps at SS (-23.8 ps after the ECO's first passes), since the long leaf's late clock no longer covers it (design review finding F2).
- **A clock leaf carrying a far buffer** (runs/s12_top_rebuild.rst): in r26's top one leaf net drove eight lane 2 port registers and a far-register buffer 95 um away, and their clock pins saw up to 135.1 ps at SS. The ECO now moves such buffers behind a driver of their own (071f0e5), and the clock tree stage gives every leaf's far buffers a feed buffer (599c9b5): at global routing the worst clock-pin slew fell from 173.3 to 54.7 ps.
- **ECO routing and DRT-1231**: a new session after each stop, clearing only the stopped nets, stopped five times in r26's preview; a session that clears every signal net's wires and keeps the guides routed the same round to 0 violations in 18 minutes, and is what `top_eco.sh` now does after a stop. Inside `top_eco.sh` it routed the feed-buffer trial's first round to 0 violations after a stop on two pins; it has not yet run through a full build.
- **Top instance count**: the preview's top has 52,215 placed instances, 14.5% over the plan (our check allows 10%); the ECO's hold margin of 20 ps at the top (da02cd2) put about 2,100 more hold buffers in than r25 had.
- **Rules check** (runs/r19_trunk_rules.rst, runs/s9_trunk_hold.rst, runs/s10_trunk_held_route.rst, runs/s11_trunk_drops.rst, runs/s12_top_rebuild.rst): with the trunk cells moved off the M5 straps and the dense M7 strips cut back to the slices (now in the flow), the preview's top has 52 trunk segments below M6 after the ECO and trunk repair (r25: 144); the slice keeps 4 below M5.
- **Sign-off command, one view per corner** (`signoff/pending`, row `boundary-views`, reason 'tool:'): the sign-off command times a hardened block by one Liberty view per corner and does not judge flat timing (tried again with version 1.6d), so its top run keeps the late arcs at SS and the early ones at FF. Our flat timing check and boundary check stand in.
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

`make test` runs: the slice flow through global placement, which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan-target check on the placed slice (and its failing case in `tests/cases/`); the slice's early views from its placement; the timing-view writer and the trunk splice on bad inputs that each must reject; `signoff run --only lock,design,bench,mutants` and `--only coverage` on the top; `--only lock,design` on the slice; `signoff run --early` on the placed slice and on the top's synthesized netlist; and the mutant proofs. A clean clone of 7006cf0 passed it with an empty HOME (`ci: 11 passed, 0 failed`, 10.5 minutes on seven cores beside a build); the later commits change records and documents only.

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
