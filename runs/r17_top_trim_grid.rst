Top, third full pass: denser grid over the slices, clock leaf trim, repair after global routing
===========================================================================================

Run r16 left the top with setup -247 ps and hold -52 to -59 ps after
routing, and the partial signoff run on it failed IR (3.14% VDD, 2.69% VSS
against 2.4%), slew (one tie cell for 116 output buffers), port-register
skew (88 ps at SS against 50 ps) and clock-pin slew. This run reads why and
changes the top's grid, clock tree and global routing stages (76b5cdc,
5d9f7ba, c95e599), from the floorplan of r16
(``make -o slice-abstract top-gds top-sources``, eight threads). The slice
is unchanged (4addf8d).

What was read
-------------

- IR: in signoff's IR run of r16 the worst nodes are the slices' own
  instance nodes (u_slice3 at its centre, 0.678 V). The analysis feeds each
  slice's 37.04 mW in at the middle of each of its 15 M6 supply pins; from
  there the current runs along the minimum-width pin, up single-cut
  landings and along minimum-width M7 lines to the nearest M8 strap, and
  its largest M8 segment currents (3.3 mA) sit beside the slices' centre
  lines. A grid-only analysis of our own (the slices at 37.04 mW each, the
  layer resistances that signoff's IR run prints, the bump sites as
  sources; experiment outside the flow) read 3.12% VDD and 2.64% VSS on
  r16's grid, against signoff's 3.14% and 2.69%.
- Clock: the tree builder's sclk registers came at 306 to 547 ps at SS
  (mean 469) on the placement of r16. Its own options did not narrow it
  (experiments on r16's scan-stitched placement, clock tree only, outside
  the flow): without -repair_clock_nets 269 to 737 ps, with
  -distance_between_buffers 60 229 to 602 ps, -balance_levels no change.
  The late leaves are fed over long wires through the tree's max-length
  buffers; sizing those leaves up made them later, by up to 66 ps.
- Setup: paths lose most on long wires that only global routing shows
  (-308 ps at SS after the first routing of this run, from +0.7 ps at the
  tree stage), and on skew between launch and capture leaves.

Changes
-------

- Grid: M8 straps 0.8 um wide every 1.25 um, alternating VDD and VSS (1.6 um
  every 2.5 um before, the same metal), and a second VDD and VSS M7 pair on
  the two signal tracks of each six within 3 um of each slice's centre line
  (62 and 64 lines more). The grid-only analysis reads 1.72% VDD and 1.68%
  VSS on it.
- Clock tree stage: a tie cell for each load (repair_tie_fanout, 115 tie
  cells), a buffer at each input port that met logic bare (scan_in[32],
  scan_in[33], scan_in[39], scan_mode), and leaf trimming after the slice
  buffers (flow/scripts/clock_trim.tcl): three rounds in which leaves more
  than 15 ps before the median register arrival at SS get delay buffers and
  late leaf buffers move to a nearer feed in their own subtree. In the
  experiment on r16's tree the registers came at 461 to 546 ps at SS and 302
  to 369 ps at FF afterwards; in this run the median went from 433 to
  443 ps over the three rounds (196, 79 and 55 leaves padded).
- Global routing stage: a first routing, repair_design and setup and hold
  repair with the routes' parasitics, then a second routing, as in the
  slice. A trim round after the first routing was tried in this run and
  taken out: repair_design then stopped on nets whose routes were gone
  (EST-0104), also after a further routing.
- The trim named its buffers and nets 9_cts_trim_R_N, no Verilog
  identifier; signoff's netlist reader stopped on them. The clock trim now
  names them clock_9_cts_trim_R_N, and runs/r17_rename_trim.tcl gave the
  routed databases of this run (final.odb, final.def, 11_drt.odb) those
  names and nothing else, before extraction, GDS and signoff; the flow was
  not run again from the clock tree with the new names.

Results (flow reports, routed top extracted per corner)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r17
   * - global-route overflow (second routing)
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - setup WNS / TNS, SS
     - -247.0 ps / -49.3 ns
     - -124.8 ps / -8.3 ns
   * - setup WNS, FF
     - +62.0 ps
     - +105.1 ps
   * - hold WNS / TNS, SS
     - -52.0 ps / -1.0 ns
     - +8.2 ps / 0
   * - hold WNS / TNS, FF
     - -58.8 ps / -12.9 ns
     - -12.4 ps / -0.29 ns
   * - insertion at SS, slice clock pins
     - 252.5 to 284.7 ps
     - 262.5 to 279.9 ps
   * - insertion at SS, top flops (sclk and hclk)
     - 127.5 to 553.7 ps
     - 126.7 to 498.3 ps
   * - clock-pin slew, worst corner (flow)
     - 194.9 ps
     - 132.7 ps
   * - rules check: trunk below M6 / padding / reserved tracks
     - 71 segments (40.7 um) / 0 / 0
     - 184 segments (113.1 um) / 0 / 0
   * - instances before fill (logic cells), SLVT
     - 43,928 (34,415), 5.6%
     - 45,126 (35,499), 8.0%

At the tree stage, before repair, setup at SS was -69.0 ps and hold -70.5
ps (SS) and -50.7 ps (FF); the tree stage's hold repair stopped at its 10%
cap (3,705 buffers), and the repair after global routing placed 3,893 more
and met hold in its own estimate (+12 ps at the margin). The flow figures
come from reports/12_sta.txt, 10_grt.txt, 11_drt.txt and the clock reports;
excerpts: runs/excerpts/swz_top_r17_flow.txt.

What remains
------------

- Setup at SS: the worst paths end on the crossbar lanes' input registers
  (u_crossbar.u_lane_6.u_port.in_data[43] at -124.8 ps), with 71 ps of skew
  against them (launch 439.6 ps, capture 368.3 ps) and a 55-load net of
  96 ps wire; 85 of the 200 worst endpoints are u_fill_return.half_table.
  The trim works at SS on placement parasitics only, and the routes move
  the leaves again.
- The trim's chain nets drive only buffers, so the rules check counts them
  as trunk nets, but they were never given the trunk rule or routed first:
  the trunk check rose from 71 to 184 segments below M6. The trunk rule
  should be given after the trim.
- The clock-pin slew of 132.7 ps (u_crossbar.u_lane_0.u_port.in_data[57])
  is over the kit's 60 ps at TT.

Sign-off run
------------

``signoff run signoff/swz_top.toml -j 12 --record`` on this run's top
(runs/excerpts/swz_top_r17_signoff.txt, figures in runs/signoff.csv):
SIGNOFF FAIL, 25 checks passed.

- Passed among them: ir (1.78% VDD, 12.4 mV; 1.70% VSS; 3.14% and 2.69%
  in the partial run of r16), structure (the 115 constant outputs' tie
  cells), routing, lvs (traced to pins, the kit has no LVS deck), power
  (309.2 mW), bench, coverage, mutants, gatesim, equiv, rtl, crossings,
  sdc, constrained, exceptions, and clocks except slew: port-register skew
  41.8 ps against 50 ps (88 ps in r16).
- Failed: slack (setup -124.8 ps at SS; hold -7.8, -11.4 and -22.8 ps in
  func at SS, TT and FF; shift hold -63.8 ps at SS on srst_n), clocks
  (clock-pin slew 125.6 ps at TT on 14 pins), electrical (292 slew pins at
  SS, worst 542 ps; one pin at 23.2 fF against 23.04 fF), drc (M4.W.3,
  4,534 markers in 234 of 1,170 sampled windows, on the slice's
  via4_5_216_96_2_1 pads over its SRAMs).
- Open: levels, on the slice's open verdict.

The top's misses were written into signoff/pending after this run; the
recorded verdict is the run's own, before them.
