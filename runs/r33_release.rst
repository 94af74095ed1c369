Run r33: the top's slew and bump-column stages on r32's routed top
==================================================================

Run r32 (runs/r32_release.rst) left the top failing the sign-off command on
three checks: ``rebuilt``, ``electrical`` (68 pins over the slew limit) and
``ir`` (2.17% on VDD, 2.09% on VSS, limit 2%). r33 mends all three on r32's
routed top with two new scripted stages after the timing ECO, and runs the
sign-off again. The slice and every top stage up to the ECO are r32's: r33
ran in r32's build folder, where those stages were up to date by their
content hashes, in one clone that was set to a new commit only between its
runs and edited by nobody while one went on: ``make top-gds top-sources
THREADS=8`` at 782be24 (a first version of 12_slew, see below) and at
af9a637 (12_slew again, stopped in 12_sta once b33ec72 was ready), then at
b33ec72 (12_bumps to the sources), and ``make signoff THREADS=8``, the
top's ``--release`` run and ``make check-latency`` at b6af639.

What was read
-------------

- **rebuilt.** The committed ``signoff/swz_top.sources.toml`` dated from
  8d926a9. r32's slice is 0.432 um wider and 0.256 um lower than r29's
  (the flow sizes its core from the synthesized area), so r32's top is
  1.728 um wider, and its grid had a VDD bump column at x = 450 um with
  four M9 straps inside the die,
  and ``make top-sources`` wrote 48 VDD points more than the committed
  file. Committing r32's file (806eb87) passed ``rebuilt``, and
  ``signoff run --only ir,rebuilt`` on r32's top then read 2.16% on VDD
  and 2.09% on VSS: the stale file was not the cause of the IR miss.
- **electrical.** All 68 pins over the limit were on one net,
  ``net23845``, driven by ``eco_slew_4_buffer`` (BUFx6f) at (232, 126) um.
  Its loads were 66 scan-enable pins of ``u_miss_arbiter.g_hold[6]``,
  lane 6's port registers and X1 stage round (292, 107) um, and one clock
  gate's SE pin at (229, 58) um. The ECO's second round had split the net
  for that clock gate (291.7 ps), and ``split_slew_nets`` in
  ``flow/scripts/top_eco_repairs.tcl`` hangs every load of a net on the
  new buffer, also those beside the old driver (``load_slew23847``,
  BUFx24, at (290, 104) um). The flow reports no slew after the ECO's
  last routing, so the miss was first seen in the sign-off command. The SE pins
  are constant in both modes (``scan_en`` under case analysis), so no
  timing path runs through them.
- **ir.** In signoff's IR run the worst node of each net is a slice's own
  instance node, which the analysis places on the slice's centre line:
  slices 1 and 5 (x = 170.4 um) on VSS, slices 3 and 7 (x = 389.0 um) on
  VDD, 9 mV above the worst standard cell. The bump columns stood every
  20 um from the die's edge, VDD at 10 + 40k and VSS at 30 + 40k, so a
  VDD column stood over slices 1 and 5 with the nearest VSS M9 strap
  13.6 um away, and slices 3 and 7 had it the other way round. The current
  of those slices runs that far on the M8 straps. A grid-only estimate of
  our own (OpenROAD's analyze_power_grid on the grid stage's database with
  the flow's layer resistances, each slice at 37.05 mW, the bumps as
  sources; experiment outside the flow) read 14.10 mV on VDD and 13.80 mV
  on VSS for r32's grid, against signoff's 15.2 and 14.7 mV.

Changes
-------

- **Stage 12_slew** (``flow/scripts/top_slew.sh``, ``top_slew.tcl``;
  782be24, af9a637): on a copy of the ECO's final database, a load over
  the slew limit whose driver is a buffer goes back to that buffer's
  driver when it lies nearer to it. Only pins change nets, so no cell
  moves and only the nets whose pins changed are routed again. The first
  version judged each net as the moves left it, and on r32's top it also
  moved the far clock gate's buffer up one driver; af9a637 takes the nets
  before any move, and its result is the one that stands.
- **Stage 12_bumps** (``flow/scripts/top_bumps.tcl``,
  ``bump_columns.tcl``; b33ec72): the M9 straps, their vias to M8 and the
  bump sites move onto columns every 18.216 um, the slice pitch
  (109.296 um) over six, placed so that each slice's centre line lies
  midway between a VDD and a VSS column. Each net's columns are then
  36.432 um apart and its rows 40 um apart, within the plan's 40 um. M9
  and its vias carry only power, so no wire below M9 changes. The
  grid-only estimate read 12.00 mV on VDD and 10.90 mV on VSS on these
  columns. ``make top-sources`` and the integration figures read the
  sites under ``build/swz_top/bumps``.
- **IR sources** from the new columns (b6af639): 1,152 points a supply,
  16 under each of 72 bumps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - 12_slew
     - 68 pins over the limit before (worst 571.2 ps at FF); 68 of the 69
       loads of ``net23845`` moved to ``eco_slew_4``, driven by
       ``load_slew23847``; 2 nets routed again, 0 detailed routing
       violations; after routing and extraction, no pin over the limit
   * - 12_bumps
     - 24 columns from x = 15.588 um; VDD and VSS 48 M9 straps each with
       38,400 vias to M8, 72 bumps each (r32: 46 and 44 straps, 72 and 66
       bumps); the grid checks pass
   * - 12_sta
     - func setup +19.5 ps SS, +143.4 TT, +201.8 FF; hold +19.7, +12.5,
       +8.4 ps; shift setup +219.1 ps at SS, hold as func (r32: +19.6,
       +144.2, +200.4; hold the same)

Steps
-----

``make signoff THREADS=8`` at b6af639 in the clone of r33, pinned to
cores 0 to 10, started at 04:35 with every stage of both levels up to date
but the top's sources; ``build/release/*.result``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - slice_flow, top_flow
     - pass, every stage up to date
     - 3, 15
   * - slice_signoff
     - pass, SIGNOFF PASS (28 passed), figures equal to r32's
     - 663
   * - slice_rules
     - pass: trunk 0, padding 0, reserved tracks 0
     - 11
   * - top_signoff
     - pass, **SIGNOFF PASS (30 passed)**
     - 4,183
   * - top_rules
     - FAIL: trunk 66 (121.9 um), padding 0, reserved tracks 0, as r32
     - 113
   * - handoff
     - pass; every read-back of both levels passes, 102 files in the
       manifest (``runs/r33_release/handoff_manifest.tsv``); the tracks
       read-back leaves 2,345 reserved M7 tracks of the top and 330
       reserved M6 tracks of the slice clear
     - 3,259
   * - handoff_cases, gates, rules_cases, proofs
     - pass
     - 105, 400, 109, 100
   * - targets
     - FAIL: ``make check-latency`` found no bench log, because the bench's
       Verilator build stopped on an invalid precompiled header
       (``Vswz_tb__pch.h.slow``) that r32's bench build had left in
       ``build/checks/bench`` when the machine's stop ended it. Every other
       target check passed: sizes (23,151 a slice, 48,375 top, 233,583 in
       all), clock insertion (slice 174.5 to 227.1 ps, top 333.6 to
       458.6 ps at SS), flat timing of the top (setup +12.8 ps at SS,
       hold +6.4 ps at FF) and the boundary check (3,293 endpoints within
       6.8 ps). ``make check-latency`` again in the same clone, with that
       folder emptied by hand, passed: 12 cycles, limit 13
       (runs/excerpts/swz_r33_check_latency.txt). ``tb/run.sh`` now starts
       each build in an empty folder.
     - 2,718
   * - targets_cases
     - pass
     - 489

The top's sign-off inside the run (runs/excerpts/swz_top_r33_make_signoff.txt):

.. list-table::
   :header-rows: 1

   * - Check
     - r33
     - r32
   * - setup, func
     - +19.5 ps SS, +143.4 TT, +201.8 FF
     - +19.6, +144.2, +200.4
   * - setup, shift
     - +219.1 ps SS, +437.2 TT, +561.0 FF
     - +219.1 at SS
   * - hold, both modes
     - +19.7 ps SS, +12.5 TT, +8.4 FF
     - the same
   * - port skew
     - sclk 43.3 ps at SS (limit 50), hclk 48.4 ps (limit 100)
     - the same
   * - clock-pin slew
     - 36.8 ps at TT
     - the same
   * - electrical
     - no pin over slew or capacitance; worst slew 287.5 ps at
       ``u_slice3/req_data[43]`` at SS
     - 68 pins over, up to 571.2 ps at FF
   * - ir
     - VDD 1.81% (12.7 mV at u_slice0), VSS 1.61% (11.3 mV at u_slice5)
     - 2.17% and 2.09%
   * - rebuilt
     - pass
     - fail
   * - drc, lvs, routing
     - deck clean on 240 of 1,196 windows (265,539 markers in 17 rules
       that stock blocks break, not judged), no open or short
     - deck clean, no open or short
   * - power, die
     - 308.7 mW; 450.144 by 254.070 um
     - the same

The top's release bars (``signoff run signoff/swz_top.toml --release
--out build/signoff/swz_top_release_r33``, pinned to cores 11 to 14,
runs/excerpts/swz_top_r33_release.txt): **SIGNOFF PASS (31 passed)**; its
``record`` check passes 32 of 32 items.

Not done
--------

- ``split_slew_nets`` still hangs every load of a split net on the new
  buffer. Stage 12_slew mends what that leaves over the limit, but the
  split itself is not mended, because a change there reruns the top's ECO
  (2 h 38 min in r32) and r33's result would no longer follow from the
  committed flow.
- The bump columns are moved after routing, by stage 12_bumps, and the
  grid stage still draws the old ones first. Folding the columns into the
  grid stage reruns every top stage.
- Both stages repeat code of the stages before them: ``top_bumps.tcl``
  the grid stage's via rule, and ``top_slew.tcl`` and ``top_slew.sh`` the
  ECO's router set-up and its new session after DRT-1231. Moving that code
  into shared files changes those stages' inputs and reruns them.
