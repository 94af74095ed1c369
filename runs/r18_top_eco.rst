Top, fourth full pass: odd M4 pads in the slice, grouped far leaves, timing ECO on the routed top
===============================================================================================

Run r17 left the top with setup -124.8 ps at SS, hold misses in func and in
shift (-63.8 ps at SS on srst_n into the sclk reset synchronizer), 14 clock
pins over the kit's 60 ps slew at TT, and 4,534 M4.W.3 markers from the
slice's macro-pin vias. This run reads why and changes the slice's grid
(075547b), the top's clock tree stage (a190051) and adds a timing ECO stage
on the routed top (a37cd32). The slice was run again from its grid stage at
four threads (``make slice-abstract slice-gds``), the top from its clock
tree stage at eight (``make top-gds top-sources``); the top's floorplan and
placement were up to date, since the slice's LEF and timing views came out
byte for byte as in r13.

What was read
-------------

- M4.W.3 (the M4 vertical width may not be an even multiple of 24 nm):
  pdngen's M5-to-macro-pin via takes the 96 nm height of the macro's M4
  pin bar for its pad (via4_5_216_96_2_1, 3,075 in the slice, and 19 of
  VIA45_1_3_58_58). The macros have no layout in the kit, so in the GDS the
  pad stands alone. The macro's M4 is obstruction all round its pin, so a
  taller pad is no choice.
- Clock-pin slew: the pins over the limit were on the tree stage's far
  leaves. Each far leaf had one buffer at the centre of all of its far
  registers; the two worst drove 41.7 x 99.4 um and 30.6 x 91.8 um.
- Shift hold: the flow's functional SDC holds srst_n and hrst_n out of hold
  (false path), and the flow repaired no other mode, so the shift mode's
  hold on the synchronizers' first stages was never repaired.
- Setup: on r17's routed top the worst paths lose on long wires and on
  skew between launch and capture leaves; the flow's extraction reads
  setup at SS as signoff does (-124.8 ps both).

Changes
-------

- Slice grid (flow/scripts/slice_pdn.tcl): after pdngen, each via whose M4
  pad is an even multiple of 24 nm tall gets a variant with the pad 24 nm
  shorter, inside the pin; the 216 nm via keeps one 216 x 24 nm cut row in
  place of two. 3,094 vias were swapped. The slice's netlist, LEF and
  timing views are unchanged; its IR drop rose from 0.94% to 0.95% (VDD).
- Top tree (flow/scripts/top_clock_tree.tcl): a leaf's far registers go in
  groups, each within half the leaf reach (20 um) of its first register,
  with one BUFx8 at each group's centre (60 groups on 52 leaves); the
  trunk rule is given after the trim, so the trim's chain nets have it and
  are routed with the trunk.
- Timing ECO stage (flow/scripts/top_eco.sh, top_eco.tcl), between
  detailed routing and the timing report: the routed database is
  extracted; a session in the shift mode repairs hold; a session in the
  functional mode repairs setup by sizing, threshold and pin swaps, and
  hold, legalizes only new and resized cells, clears the wires of every net
  on them, routes those nets again (incremental global routing with the
  reserved M7 tracks set aside, then detailed routing) and fills.

Trials on r17's routed top, before this run (outside the flow, same
scripts in a scratch build folder):

- With repair_design ahead of the setup repair, on the extraction: setup
  went from -124.8 to -38.4 ps before routing and came out at -117.5 ps
  after it. A repeater that repair_design put beside its driver
  (wire20522, BUFx2) drove 45.7 fF once routed: the repair's new nets have
  no parasitics in the SPEF (EST-0027), so it saw none.
- With the global routes' parasitics in place of the SPEF: repair_design
  stopped with RSZ-0074 (a net's routes reach 14 of its 16 pins), also
  after a fresh global routing in the session.
- Hence setup is repaired by sizing only (``-skip_buffering
  -skip_gate_cloning``), which keeps each net and its extracted wire; in the
  first trial the setup repair had inserted no buffer anyway. Slew is left
  to the stages before. The first trial ended with one M2 spacing
  violation beside a slice; the stage clears the wires of a net in a
  remaining violation and routes again, up to twice (not needed in r18).

Results (flow reports, routed top extracted per corner)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - setup WNS at SS after global routing (after repair)
     - -96.1 ps
     - -109.7 ps
   * - setup WNS / TNS at SS, routed, before the ECO
     - -124.8 ps / -8.3 ns
     - -115.5 ps (ECO session's reading)
   * - setup WNS / TNS at SS, final
     - -124.8 ps / -8.3 ns
     - -43.5 ps / -2.9 ns
   * - setup WNS, FF
     - +105.1 ps
     - +106.3 ps
   * - hold WNS, SS / FF
     - +8.2 ps / -12.4 ps
     - +17.4 ps / -0.4 ps (one endpoint)
   * - shift hold at SS / FF, flow's reading
     - not repaired
     - -39.0 / -20.2 ps before the ECO, +34.6 / +9.9 ps after
   * - detailed-route violations
     - 0
     - 0 (0 after the ECO)
   * - clock-pin slew, worst corner (flow)
     - 132.7 ps
     - 52.9 ps
   * - insertion at SS, slice clock pins
     - 262.5 to 279.9 ps
     - 261.3 to 283.7 ps
   * - rules check: trunk below M6 / padding / reserved tracks
     - 184 segments (113.1 um) / 0 / 0
     - 580 segments (956.1 um) / 0 / 0; 197 segments (99.0 um) before the ECO
   * - instances before fill (logic cells), SLVT
     - 45,126 (35,499), 8.0%
     - 45,627 (36,008), 8.8%

The ECO's setup repair resized 400 instances (335 threshold swaps, 65 up)
and swapped pins on 40, and left -38.5 ps in its own reading, on
u_request5.u_main_gate.u_icg/ENA (a clock gate's enable, whose clock comes
early); its hold repairs placed 10 buffers in shift and 536 in func.
Excerpts: runs/excerpts/swz_top_r18_flow.txt.

What remains
------------

- Setup at SS, -43.5 ps (TNS -2.9 ns) on the crossbar lanes' input
  registers, where the ECO's own reading after its repairs was -38.5 ps on
  the clock gate enable above; the difference was not read.
- The rules check's trunk count rose in the ECO from 197 to 580 segments
  below M6: its detailed routing also routed clock trunk nets again, on any
  layer. The trunk nets should be held as special nets through the ECO's
  detailed routing, as flow/scripts/trunk_route.tcl holds the other nets
  while it routes the trunk; this was not run.
- Slew: the ECO repairs none, so slew misses from before stand.

Sign-off runs
-------------

``signoff run signoff/swz_slice.toml -j 4 --record`` on the slice of this
run (runs/excerpts/swz_slice_signoff.txt): SIGNOFF OPEN, 26 checks passed,
drc among them; open: ir, 0.95% VDD (6.65 mV) and 0.91% VSS against 0.6%
(0.94% and 0.90% in r13: the macro-pin vias have one cut row now).

``signoff run signoff/swz_top.toml -j 12 --record`` on the routed top
(runs/excerpts/swz_top_r18_signoff_first.txt): SIGNOFF FAIL, 25 checks
passed; drc, clocks and electrical failed only on pending rows of r17 under
which nothing failed any more (M4.W.3, clock-pin slew, one capacitance
pin). Those rows came out and the slack, hold and slew rows took this run's
figures; the run was then made again, ``signoff run signoff/swz_top.toml
-j 10 --record`` (runs/excerpts/swz_top_r18_signoff.txt): SIGNOFF OPEN, 27 checks passed; open: slack, electrical, levels.

- Passed: drc (deck clean in its sampled windows, 0 wires or cells missing
  from the GDS), clocks (clock-pin slew 48.1 ps at TT against 60 ps,
  port-register skew 41.3 ps at SS against 50 ps), ir (1.78% VDD, 12.4 mV;
  1.70% VSS), routing, lvs (traced to pins), power (309.3 mW), bench,
  coverage, mutants, gatesim, equiv, rtl, crossings, sdc, constrained,
  exceptions, corners, parasitics.
- Open under signoff/pending: slack (setup -43.5 ps at SS in func, 156
  endpoints, by 2.70 ns in all; TT +67.9 ps, FF +115.1 ps; hold +17.4 ps
  SS, +4.9 ps TT, -8.6 ps FF in func and shift on req6_data into
  u_request6, 173 endpoints; shift hold +2.9 ps at TT on srst_n into the
  sclk reset synchronizer, -63.8 ps at SS in r17), electrical (293 slew
  pins at SS, worst 534 ps; 98 at TT, 94 at FF; no capacitance pin over).
- Open: levels, on the slice's open verdict.

Own checks
----------

On signoff's netlists and parasitics of the first top run and of the
slice's run (runs/excerpts/swz_top_r18_own_checks.txt): flat insertion
passes at SS, TT and FF in both modes (at SS: slice clock pins 267.2 to
289.8 ps, slice trees 150.9 to 212.5 ps, top registers 396.1 to 495.7 ps);
flat setup -97.4 ps at SS in func, worst on u_slice0's core_reset register
into u_registers.u_fault_queue.record_vpn[27], across the slice's pins,
which the top's run on the slice's timing view does not show as its worst (why was not read);
flat hold -3.7 ps at FF on req6_data into u_request6; shift passes at SS.
Placed instances 229,931 in all (+21.0%, miss), top 45,627, SLVT 8.7% at
the top. Gate-level runs: 40 chains shift, 21 of 21 control outputs known
after reset. Rules check: top trunk 580 segments below M6 after the ECO,
slice 14, padding and reserved tracks 0 at both levels.
