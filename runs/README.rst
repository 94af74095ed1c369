Runs
====

Each row is one run of the project's flow or bench that decided something.
Timing is setup at SS (0.63 V, 100 C) with 5% OCV and the SDC's uncertainty,
on placement parasitics with ideal clocks, unless the row says otherwise. The
records beside this file give the reports and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Commit
   * - r01
     - swz_slice, MISS_SLOTS 8
     - detailed placement
     - +5.5
     - 0
     - not run
     - not run
     - not run
     - 7,407 um2 core, 18,038 instances
     - slice RTL bf7a8e2, flow as committed in 9a6f2ee
   * - r02
     - swz_slice, MISS_SLOTS 12
     - detailed placement
     - +5.0
     - 0
     - not run
     - not run
     - not run
     - 97.6 x 84.3 um die, 7,733 um2 core, 19,664 instances
     - 9a6f2ee
   * - r03
     - swz_top
     - detailed placement, global route, IR
     - +2.9
     - 0
     - not run
     - 0
     - not run
     - 448.4 x 254.1 um die, 33,767 instances
     - 9a6f2ee
   * - r04
     - testbench
     - twelve runs on RTL
     - 
     - 
     - 
     - 
     - 
     - latency run failed, then passed
     - 42ed5e0, d3692c5
   * - r05
     - testbench
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 4 survivors, then none
     - d3692c5, b6ef4d4

   * - r06
     - swz_top, M7 landings every 6 tracks
     - detailed placement, global route, IR
     - +2.9
     - 0
     - not run
     - 0
     - not run
     - 448.4 x 254.1 um die, 33,750 instances
     - 185c3c3 (run in a copy of the flow before it)

   * - r08
     - swz_slice
     - detailed route, GDS
     - +122.0 (SS), +328.8 (FF)
     - 0
     - -30.4 ps at FF, -3.9 ps at SS
     - 0
     - 0 router violations
     - 97.6 x 84.3 um die, 22,915 instances before fill, 60.6%
     - 1c5bc55

   * - r10
     - swz_slice, constant bits out, port buffers
     - detailed route, GDS, full signoff
     - +29.7
     - 0
     - +4.0 ps at FF
     - 0
     - 0 router violations; signoff drc pass
     - 97.6 x 84.3 um die, 60.7%
     - 6b08276
   * - r11
     - swz_slice, SLVT clock tree
     - detailed route
     - +14.6
     - 0
     - +2.8 ps at FF
     - 0
     - 0 router violations
     - 60.3%
     - c4222d3 (cts.tcl as committed there, in a copy of the build)
   * - r12
     - swz_slice, SLVT tree, M5 straps over macros
     - detailed route, GDS, full signoff, ECO trial
     - -0.4 (ECO trial +10.8)
     - -0.4
     - +1.5 ps at FF (ECO trial +6.2)
     - 0
     - 0 router violations; signoff drc pass
     - 60.4%
     - c4222d3 (power.tcl at r12's pitch)
   * - r13
     - swz_slice, dense M6 supply lines, trunk routed first
     - detailed route; ECO crashed
     - -42.2
     - -2,140
     - +4.9 ps at FF
     - 0
     - 0 router violations
     - 60.3%
     - c4222d3
   * - r15
     - swz_top, first full pass (flow reports, routed and extracted)
     - detailed route (3 passes), GDS
     - -228.0
     - -54,123
     - -143.4 ps at SS, -97.8 ps at FF
     - 82,286
     - 1,210 router violations
     - 63.2%, 448.4 x 254.1 um
     - d57ae18
   * - r16
     - swz_top, reserved M7 set aside at global routing, trunk first, SLVT tree (flow reports)
     - detailed route, GDS
     - -247.0
     - -49,298
     - -52.0 ps at SS, -58.8 ps at FF
     - 0
     - 0 router violations
     - 63.3%, 448.4 x 254.1 um
     - d197b72
   * - r17
     - swz_top, denser grid over the slices, clock leaf trim, repair after global routing (signoff run in full: FAIL on drc, slack, clocks, electrical)
     - detailed route, GDS, signoff
     - -124.8
     - -8,260
     - -7.8 ps at SS, -22.8 ps at FF (signoff)
     - 0
     - 0 router violations
     - 63.5%, 448.4 x 254.6 um
     - 76b5cdc, 5d9f7ba, c95e599
   * - r18
     - swz_slice grid vias with odd M4 pads; swz_top far leaves in groups, trunk rule after the trim, timing ECO on the routed top (signoff run in full: OPEN on slack, electrical, levels)
     - detailed route, timing ECO, GDS, signoff
     - -43.5
     - -2,914
     - +17.4 ps at SS, -8.6 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean
     - 63.5%, 448.4 x 254.6 um
     - 075547b, a190051, a37cd32
   * - r19
     - swz_slice from RTL in an empty build folder: views with wire loads, port-gate flop, shared trunk routing, slew sizing in the ECO (signoff: PASS)
     - detailed route, ECO, GDS, signoff
     - +6.7
     - 0
     - +3.1 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean
     - 23,039 instances, 97.6 x 84.5 um
     - d1939ea, a664c46, c680282
   * - r19
     - swz_top on the new slice views: six trim rounds, slew margins at global routing, one-corner final report; ECO with hold at FF alone (first) and with both corners (second) (signoff on the second: FAIL on slack, clocks, a stale pending row)
     - detailed route, ECO, GDS, signoff
     - -86.4
     - -2,265
     - passes (signoff)
     - 0
     - 0 router violations, deck clean
     - 48,125 instances, 448.4 x 254.6 um
     - d6a6a9d, e5ea95d
   * - r20
     - both levels from RTL in an empty build folder (make signoff); the slice to its sign-off run, the top with the gate padding of the trim, stopped at the end of its global routing, before that stage wrote its database, in favour of r21 (slice signoff: PASS)
     - slice: detailed route, ECO, GDS, signoff; top: global route
     - slice +6.7; top -69.4 at global routing, after repair and second routing
     - slice 0; top -6,442
     - slice +3.1 ps at FF (signoff); top -2.5 ps at FF at global routing
     - 0
     - slice: 0 router violations, deck clean
     - slice: 23,039 instances
     - 933e2ed, 7effd2d
   * - r21
     - swz_top from r20's synthesis: request-port captures held in the port row, gate padding in the trim, ECO in two rounds of func, shift-hold and routing sessions (second round by hand)
     - detailed route, ECO, GDS, signoff
     - -24.3 (flow, one corner a session; -15.8 after ECO round 1)
     - -225
     - -5.3 ps at FF, -2.0 at TT in func (flow)
     - 0
     - 13 router violations after the ECO (0 after detailed routing)
     - 48,278 instances, 448.4 x 254.6 um
     - bf9bbba, 6231f9a, e739658
   * - r22
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at 6b92843); the top's ECO with guides for every new net, fresh-session and one-corner repairs (10c4be5), run again after its first attempt stopped; later steps by hand beside the top's sign-off (slice and top signoff: PASS)
     - both levels: detailed route, ECO, GDS, signoff, hand-off
     - slice +6.7; top +14.6 (signoff), +13.6 (flow)
     - 0
     - slice +3.1 ps at FF; top +10.0 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean, no open net, at both levels
     - slice 23,039; top 48,187 instances, 448.4 x 254.6 um
     - 6b92843, 10c4be5, e373fa0

   * - r23
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at cbbb116, with the s9 views, read-back and trunk repair), stopped once at a session's end in the top's detailed routing and started again with the same command; release bars on both levels (slice and top signoff: PASS)
     - both levels: detailed route, ECO, trunk repair, GDS, signoff, hand-off
     - slice +6.7; top +10.2 (signoff and flow)
     - 0
     - slice +2.9 ps at FF; top +2.9 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean, no open net, at both levels
     - slice 23,039; top 49,122 instances, 448.4 x 254.6 um
     - cbbb116
   * - r25
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at 776e22e, with the slice's view pair), its driver stopped in the top's global routing and make signoff started again at c42826b once the top's flow had ended, every flow stage then up to date (slice signoff: PASS; top signoff: FAIL on slack)
     - both levels: detailed route, ECO, trunk repair, GDS, signoff, hand-off with the view pair
     - slice +6.7; top -42.5 (signoff), -36.5 (flow), on scan_in[12] into u_slice3
     - top -42.5
     - slice +2.9 ps at FF; top -0.9 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean, no open net, at both levels
     - slice 23,039; top 49,017 instances, 448.4 x 254.6 um
     - 776e22e (flow), c42826b (signoff, checks, hand-off)
   * - r26
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at da02cd2, with the slew limit in the views, F5's trunk cell moves and cut M7 strips, no buffer removal or mirroring at the top), moved to 071f0e5 before the top's ECO, stopped in the ECO (slice signoff: PASS; top: no verdict); its preview on r25's slice finished by hand (runs/s12_top_rebuild.rst)
     - slice: GDS and sign-off; top: detailed route, ECO round 1 stopped on DRT-1231 (preview: GDS, flow timing, sign-off run)
     - slice +6.7; top preview -45.7 (flow, after the ECO and trunk repair)
     - top preview -56.0 (flow)
     - slice +2.9 ps at FF; top preview -5.1 ps at FF (flow)
     - 0
     - slice: 0 router violations, deck clean; top: 0 after detailed routing
     - slice 23,039; top at detailed routing 47,803 instances
     - da02cd2 (to detailed routing), 071f0e5 (ECO)
   * - s13b
     - top on r26's slice, X2 stage held in the spine under its word select (runs/s13_spine_x2.rst), stopped in the ECO's first round
     - ECO round 1, before routing
     - -41.5 after detailed routing (extracted), -14.1 after the ECO's first sizing
     - -45,799.9 at global routing before repair
     - -12.2 ps at FF after detailed routing
     - 0
     - 0 after detailed routing
     - 46,205 at global routing
     - f59b780
   * - s13c
     - as s13b, with three trim buffers ahead of each X2 clock gate (runs/s13_spine_x2.rst)
     - GDS, flow timing, sign-off run
     - -38.0 after detailed routing (extracted), +19.9 in the flow's final timing
     - -20,403.3 at global routing before repair
     - +0.9 ps at FF in the flow's final timing
     - 0
     - 0 after detailed routing and after the ECO
     - about 48,900 (39,433 logic cells and 9,504 taps)
     - 4ae45ef
   * - r27
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at f59b780), with every step of scripts/signoff.sh (runs/r27_release.rst)
     - GDS, sign-off, own checks (hand-off stopped on FLW-0102)
     - slice +6.7; top +17.3 at SS (signoff), -15.1 in the flow's final timing
     - 0 (signoff)
     - slice +2.9 ps, top +12.3 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean, at both levels
     - slice 23,039; top 47,886 instances
     - f59b780
   * - r28
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at 4a7b2c8), with every step of scripts/signoff.sh (runs/r28_release.rst)
     - GDS, sign-off, own checks, hand-off
     - slice +6.7; top +17.8 at SS (signoff), +14.9 in the flow's final timing
     - 0 (signoff)
     - slice +2.9 ps, top +13.3 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean, at both levels
     - slice 23,039; top 47,966 instances
     - 4a7b2c8
   * - s14a
     - r27's routed top, the ECO again with the parasitics read before the SDC (runs/s14_port_reference.rst)
     - GDS, flow timing, signoff timing checks
     - +16.0 at SS (flow and signoff)
     - 0
     - +10.7 ps at FF (flow and signoff)
     - 0
     - 0 after the ECO
     - 38,722 logic cells
     - f59b780 with the fix
   * - s14c
     - r28's routed slice, the ECO again with the parasitics read before the SDC (runs/s14_port_reference.rst)
     - ECO, views
     - +6.7 (the ECO's own figure)
     - 0
     - +3.1 ps at FF (the ECO's own figure)
     - 0
     - 0; the final database is r28's
     - 23,039
     - 4a7b2c8 with the fix
   * - s14b
     - r28's routed top, the ECO again with the fix and with late port registers' trim buffers taken out (runs/s14_port_reference.rst), resumed by hand after FLW-0115
     - final route, trunk repair, flow timing, signoff timing checks
     - +16.0 at SS (flow and signoff); port skew 47.0 ps
     - 0
     - +13.7 ps at FF (flow and signoff)
     - 0
     - 0 after the ECO; trunk repair without violation
     - 38,747 logic cells
     - 4a7b2c8 with both changes
   * - r29
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at 172a4e0), with every step of scripts/signoff.sh; the top's sign-off and release bars again at 91bab4a on the same databases (runs/r29_release.rst)
     - GDS, sign-off, own checks, hand-off, release bars
     - slice +6.7; top +16.0 at SS (signoff and flow); port skew 47.0 ps
     - 0 (signoff)
     - slice +2.9 ps, top +13.7 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean, at both levels
     - slice 23,039; top 48,366 instances
     - 172a4e0
   * - s15h
     - r28's final databases, the hand-off again with scan_en's case moved past its buffer tree in shift (runs/s15_shift_clock_gates.rst)
     - hand-off and its bad cases
     - top shift setup +219.7 at SS in the flow's session (signoff +219.7; before the fix +812.3)
     - 0
     - top shift hold +33.6 ps at SS (signoff +33.6)
     - not run
     - not run
     - r28's
     - e846444
   * - s15t, s15n
     - r28's routed top and slice, the trunk repair with the neighbours routed again, by hand (s15t) and as the flow's step outside make (s15n) (runs/s15_trunk_neighbours.rst)
     - trunk repair, rules check
     - not timed
     - not timed
     - not timed
     - not run
     - top 28 -> 4 (s15t) and 8 (s15n) trunk segments; slice 4 -> 2 (s15n)
     - r28's
     - 6ff642a with the step
   * - r30
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at e6276ee), after the four repairs of session s16 (runs/s16_repairs.rst, runs/r32_release.rst)
     - the slice's ECO, stopped there: setup repair failed on RSZ-0074 on a register's QN net
     - slice +1.4 before the ECO
     - 0
     - slice +0.6 ps at FF before the ECO
     - 0
     - not run
     - slice only
     - e6276ee
   * - s16e
     - r30's slice up to its ECO, the ECO again with setup repair that only resizes (runs/r32_release.rst)
     - the slice's ECO, fill and GDS
     - slice +1.4 -> +9.4 in the ECO's own timing
     - 0
     - slice +0.6 -> +10.2 ps at FF, 8 hold buffers
     - 0
     - not recorded
     - slice only
     - 6f93567
   * - r31
     - make signoff THREADS=8 at a6ccebc on a copy of r30's and s16e's slice stages; the slice's sign-off again at cc317e2; lost in the top's ECO when the machine was shut down (runs/r32_release.rst)
     - slice GDS and sign-off; top through the ECO's second routing round
     - slice +10.0 (signoff); top -70.9 at global routing, +18.1 before the ECO's second round
     - 0 (slice, signoff)
     - slice +9.9 ps at FF (signoff); top +12.9 ps at FF before the ECO's second round
     - 0
     - slice: 0 router violations, deck clean; top: ECO routing rounds without violation
     - slice as r30
     - a6ccebc, slice sign-off at cc317e2
   * - r32
     - both levels from RTL in an empty build folder (make signoff THREADS=8 at cc317e2) (runs/r32_release.rst)
     - GDS and sign-off at both levels; hand-off and own checks not ended when recorded
     - slice +9.8; top +19.6 at SS (signoff); top port skew 43.3 ps
     - 0 (signoff)
     - slice +5.4 ps, top +8.4 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean; slice rules pass, top 66 trunk segments; top fails signoff on slew (68 pins), IR (2.17%) and rebuilt
     - slice 8,262.5 um2, top 114,370 um2
     - cc317e2
   * - r33
     - r32's top with two stages after its ECO, 12_slew and 12_bumps, in r32's build folder; make signoff THREADS=8 at b6af639 (runs/r33_release.rst)
     - top slew ECO, bump columns, GDS; sign-off at both levels, own checks
     - top +19.5 at SS (signoff); port skew 43.3 ps
     - 0 (signoff)
     - top +8.4 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean; top SIGNOFF PASS (30), release bars (31); IR 1.81% VDD, 1.61% VSS; no pin over slew; top 66 trunk segments
     - top 114,368 um2
     - b6af639
   * - r34
     - r33's top with two stages after 12_bumps, 12_trunk_layers and 12_hold, in r32's build folder; make top-gds top-sources THREADS=8 at 891a8c7 and 78b331d, signoff run at both levels at 78b331d (runs/r34_trunk_layers.rst)
     - trunk nets below M6 routed again, hold ECO by threshold swaps, GDS; sign-off at both levels, rules checks
     - top +3.8 at SS (signoff); port skew 44.1 ps
     - 0 (signoff)
     - top +0.1 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean; top SIGNOFF PASS (30), slice SIGNOFF PASS (28); top 24 trunk segments (11.2 um)
     - top 114,368 um2
     - 78b331d
   * - r35
     - r34's flow with up to 16 routing rounds and 6 passes in 12_trunk_layers, from r32's 12_bumps in r32's build folder; make top-gds top-sources THREADS=8 at 94ab6e1, signoff run on the top at 94ab6e1 and on the slice at 6df89d0 (runs/r35_trunk_rounds.rst)
     - trunk nets below M6 routed again with every group, hold ECO, GDS; sign-off at both levels, rules check, target checks, trunk layer case
     - top +3.8 at SS (signoff); port skew 44.1 ps
     - 0 (signoff)
     - top +0.06 ps at FF (signoff)
     - 0
     - 0 router violations, deck clean; top SIGNOFF PASS (30), slice SIGNOFF PASS (28); top 13 trunk segments (7.6 um)
     - top 114,368 um2
     - 94ab6e1
   * - s21
     - trial: the top's floorplan and grid stages on the slice's early views, streamed to GDS, with the grid stage of 5c27455 and of 2af175c (runs/s21_feature_length.rst)
     - grid
     - not run
     - not run
     - not run
     - not run
     - M8 edges under 40 nm: 800 before, 0 after (our feature length check)
     - top 114,368 um2
     - 70c4e03
   * - r36
     - make signoff THREADS=8 from an empty build folder at 70c4e03 (the slice's stages built beforehand at 5c27455, equal inputs) (runs/s21_feature_length.rst); its release run, make signoff THREADS=8 in the same build folder at cb4fc3b with every stage up to date, and both levels' release bars (runs/r36_release.rst)
     - both levels: GDS, sign-off, release bars, rules and feature length checks, gates, hand-off, target checks and the bad cases of our checks
     - slice +10.0 at SS, top +11.7 at SS (signoff)
     - 0
     - slice +10.0 ps at FF, top +8.0 ps at FF (signoff)
     - 0
     - slice SIGNOFF PASS (28), release bars PASS (29); top SIGNOFF PASS (30), release bars PASS (31); top rules check fails, 6 trunk segments (7.4 um); no M8 or M9 edge under 40 nm
     - slice 8,262.5 um2, top 114,368 um2
     - 70c4e03

Records, one for each row or pair of rows: Slice size and MISS_SLOTS (r01,
r02); First top placement: IR drop and spine congestion (r03); Latency run
under rotating lanes (r04); Mutant survivors (r05); Top IR drop and the M7
landing pitch (r06); Rules stage on a bad input (r07, no table row); First routed slice (r08); Routed slice under signoff's layout and timing checks (r09, no table row);
Routed slice under the full sign-off run (r10); Slice clock tree in SLVT, M5
straps over the macros (r11, r12); Slice with dense M6 supply lines, and the
trunk routed first (r13); RTL freeze (r14, no table row); Top, first full
pass to GDS (r15); Top, second full pass: open M7 at global routing, trunk
first, SLVT tree (r16); Top, third full pass: denser grid over the slices,
clock leaf trim, repair after global routing (r17); Top, fourth full pass:
odd M4 pads in the slice, grouped far leaves, timing ECO on the routed top
(r18); Closure pass r19: both levels from an empty build folder (r19), with
its records on the slice view against flat timing, top setup, hold
correlation, the trunk below its layers, the instance count and the mutant
proofs; Closure pass r20 and r21 (r20, r21), with its records on top setup,
slew and the top's clocks; Run r22, both levels from an empty build folder (r22), with its record
on the top ECO. Session s9 (no table row) measured changes on copies of
r22's databases without a flow run: the slice's timing views and the
hand-off read-back (s9_boundary_views.rst) and the trunk repair step
(s9_trunk_hold.rst, excerpts/swz_s9_trunk_repair.txt). Run r23, both levels
from an empty build folder with that flow, and the release bars
(r23_release.rst); session s10 (no table row) tried holding the trunk
through the top's detailed routing on r23's global-routed top
(s10_trunk_held_route.rst) and an early and late slice view pair per
corner on r23's databases (s10_boundary_pair.rst); session s11 (no table
row) moved the trunk cells off the M5 straps and cut the dense M7 strips
back to the slices, through the top's routing stages from r23's clock tree
(s11_trunk_drops.rst, trial, not in the flow), took the slice's view
pair into the flow, the boundary check and the hand-off
(s11_view_pair.rst), built run r25 (r25_release.rst) and traced its top's
setup miss (s11_r25_top_setup.rst); session s12 put the fixes into the
flow, started run r26 and finished its top's preview
(s12_top_rebuild.rst); session s13 held the lanes' X2 stage in the spine
and gave it a later clock (s13_spine_x2.rst, trials s13b and s13c), and
built run r27 (r27_release.rst); session s14 built run r28 (r28_release.rst) and
made the flow's sessions take signoff's port-budget reference register
(s14_port_reference.rst, trials s14a and s14c), and took the trim
buffer off late port registers' clock paths in the top ECO (trial s14b);
session s15 built run r29 and release 1.0 (r29_release.rst), found why the
flow's shift sessions left gated registers untimed and built the hand-off
again with the fix (s15_shift_clock_gates.rst, trial s15h), and routed the
trunk repair's signal neighbours again (s15_trunk_neighbours.rst, trials
s15t and s15n); session s16 mended four faults (s16_repairs.rst), and
runs r30 and r31 and trial s16e led to run r32 (r32_release.rst); session
s17 mended r32's top by a slew ECO and new bump columns after its timing
ECO, run r33 (r33_release.rst); session s18 traced the top's trunk
segments below M6 (s18_trunk_layers.rst, trials s18a to s18e), and
session s19 routed them again in a new stage, with a hold ECO after it,
run r34 (r34_trunk_layers.rst); session s20 routed every group of that
stage and gave its case ten neighbouring nets, run r35
(r35_trunk_rounds.rst); session s21 mended the top grid's M8 strap ends
(trial s21), gave the testbench tall textures, and started run r36
(s21_feature_length.rst); session s22 ran r36's release run and release
bars on its layout, mended the release run's order and the trunk layer
case, and traced the top's six trunk segments (r36_release.rst).
