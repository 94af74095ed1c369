Trunk drops clear of the supply grid (fourth attempt, trial)
============================================================

This is the fourth attempt on the top's trunk below its layers (the others
are in the records of r19, s9 and s10). It is a trial on copies of run r23's
top (runs/r23_release.rst): the top's global routing stage was run again
from r23's ``9_cts.odb`` and the detailed routing stage after it, with the
flow of d114fa6 and the changes in ``s11_trunk_drops/flow.diff``. Those
changes are not in the flow: run r25 and the release use the flow without
them.

Cause
-----

We compared the violations that the trunk's own routing left in r23's
``10_drc_trunk.rpt`` with the trunk pins and the supply shapes of r23's
``10_grt.odb``.

- The M5 straps come in pairs (VSS at 3.720 to 3.840 um, VDD at 3.912 to
  4.032 um, every 5.4 um). The M5 tracks are at 0.012 + 0.048 k um, so the
  tracks at 3.708 and 4.044 um touch the pair, and the stacked vias from the
  pair down to every rail fill M2 to M4 beneath it. A trunk pin under a
  pair has no free M5 track inside its 0.27 um window.
- Of the 1,784 trunk pins, 316 are closer than 0.2 um to a pair (184 under
  one). 94 of the 97 violations that name VDD or VSS lie within 0.6 um of a
  pin closer than 0.27 um to a pair. Such a violation lies near 49 of the
  184 pins under a pair, 5 of the 63 pins 0.1 to 0.2 um clear of one, and
  none of the 944 pins 1 um or more clear.
- The other 3 are M7 shorts with VSS at x = 168.7 um, in the dense M7 strip
  over slice column 1. The strip runs the whole core height, so over the
  spine every M7 track within 3 um of a column's centre is supply or
  reserved. The slice clock buffers sit there (``u_slice0_clock_buffer``
  and ``u_slice4_clock_buffer`` at x = 60.4 um), and the trunk between
  them crosses the 60 um spine on M5 with a V5 pair every 4 um.
  ``clknet_1_0_1_sclk`` alone has 20 of the 53 segments of ``10_grt.odb``
  and 44 of the 188 of ``11_drt.odb``, ``net13210`` in column 1 another 8.

Change
------

Both parts are in ``s11_trunk_drops/flow.diff`` (against d114fa6).

- ``flow/scripts/trunk_cells.tcl`` (``move_trunk_cells_off_straps``), called
  by the top's global routing stage after its repair and before its second
  global routing. A cell with a trunk pin closer than 0.2 um to an M5 strap
  moves along its row to the nearest sites that clear every trunk pin of
  it, up to 40 sites. All trunk cells are then held while
  ``detailed_placement`` legalizes the rest. Settings in
  ``flow/config/top_route.tcl``.
- ``flow/scripts/top_pdn.tcl`` draws the second M7 lines of each dense
  strip over the slice only. On r23's floorplan this gives 252 spans in
  place of 126 lines, 1,890 fewer landing vias and 16,888 fewer M7 to M8
  vias, and the grid stays connected (PSM-0040). The trial applied the
  same cut to its copy of ``9_cts.odb`` with ``s11_trunk_drops/trim_dense.tcl``
  (18,586 vias removed, since it keeps the vias at the ends of a span).

Results
-------

Trial 1 has the cell moves alone, trial 2 the moves and the cut strips. Both
ran at 7 threads on 7 cores, beside each other, where r23 ran at 8.

.. list-table:: r23's top, global routing stage and detailed routing stage
   :header-rows: 1

   * - Figure
     - r23
     - trial 1
     - trial 2
   * - trunk cells moved (of 1,232), mean and largest shift
     - 
     - 255, 0.46 and 2.05 um
     - 256, 0.45 and 2.05 um
   * - legalization, other cells: total and largest displacement
     - 
     - 1,625 and 5.3 um
     - 1,221 and 4.9 um
   * - trunk routing violations in its report
     - 3,465
     - 3,016
     - 3,082
   * - not against the window boxes alone
     - 218
     - 80
     - 50
   * - of them naming VDD or VSS
     - 97
     - 5
     - 1
   * - trunk nets named
     - 107
     - 49
     - 42
   * - trunk segments below M6, ``10_grt.odb``
     - 53 (10.0 um)
     - 46 (8.7 um)
     - 10 (1.9 um)
   * - trunk segments below M6, ``11_drt.odb``
     - 188 (111.0 um)
     - 129 (60.4 um)
     - 33 (22.0 um)
   * - detailed routing violations at the end
     - 0
     - 0
     - 0
   * - setup WNS and TNS at SS, after the stage's repair (ps)
     - -122.1, -4,232
     - -425.9, -10,097
     - -128.7, -7,892
   * - hold WNS and TNS at FF, same (ps)
     - -69.7, -9,311
     - -61.3, -8,009
     - -47.5, -5,413
   * - stage times, global and detailed routing (minutes)
     - 52 and 17
     - 83 and 21
     - 79 and 22

In trial 1, 59 of the 129 segments are still on ``clknet_1_0_1_sclk`` (42)
and ``net13210`` (17). In trial 2 the 33 are spread over 19 nets, mostly
clock gates of the fault queue and crossbar in the spine, 0.15 to 0.47 um
stubs just past the check's reach of a pin.

Trial 1's worst setup paths are two scan inputs to the far slices
(``scan_in[31]`` to ``u_slice7``, ``scan_in[12]`` to ``u_slice3``), 384 um
wires whose global route came out with 1.1 to 1.6 ns of slew at the slice
pin. ``scan_in[12]`` is r23's worst path too (-122.1 ps). We did not find
why their routes changed. Reserved tracks and padding stay at zero in every
database checked.

The early IR run (``top_ir.tcl``, TT, on r23's ``7_dpl.odb``) reads 1.94%
for VDD and 2.03% for VSS with the full strips, and 1.96% and 2.03% with
them cut.

Trial 2's ECO
-------------

The top's ECO stage then ran on trial 2's ``11_drt.odb`` (``top_eco.sh``, 7
threads). Its timing rounds ended as r23's did (setup +20.0 ps at SS and
hold +10.0 ps at FF before the last routing), and the trunk left its layers
far less (``12_eco_routed.odb``, before the trunk repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - r23
     - trial 2
   * - ECO routing violations, round 1 and round 2
     - 2,980 and 0
     - 1,452 and 467
   * - trunk segments below M6, ``12_eco_routed.odb``
     - 197 (116.4 um)
     - 34 (22.5 um)
   * - trunk nets spliced by the trunk repair
     - 34
     - 13, after four rounds of the check
   * - trunk segments below M6, ``final.odb``
     - 119 (59.3 um)
     - 13 (6.6 um)
   * - stage time (minutes)
     - 70
     - 45

Round 2's routing did not converge. It stopped on DRT-1231 as r23's did,
cleared the net and routed again, and then held at 467 violations from
iteration 4 to 64: shorts and end-of-line spacing on M2 to M4 between 274
signal nets, 310 of them in the spine above slice 6 (x = 230 to 270 um,
y = 100 to 120 um). We have not found why.

The ECO's routing stall
-----------------------

Round 2's routing was run again on a copy of trial 2's database before it
(``12_eco_setup_2.odb``), through the same steps of ``top_eco.tcl``'s route
pass, with the wires of the net on the DRT-1231 pin (``net13041``)
destroyed first and one ``detailed_route`` in a fresh session, with no
retry (``s11_trunk_drops/eco_route_fresh_tail.tcl`` after lines 1 to 360 of
the trial's ``top_eco.tcl``, run by ``s11_trunk_drops/run_fresh.sh``, 7
threads, 711 s). DRT-1231 did not come back, and the violations went 1,765,
142, 49, 5, 4, 4 and 0 at iteration 6.

The flow's own route pass, run again on the same copy as a control, stopped
on DRT-1231 at 467 violations, and its retry in the same session began
with those 467: every later count is the fresh run's plus 467 (iteration
0 ended at 2,232 = 1,765 + 467), and from iteration 4 on it held at 467
with nothing to route (0 s an iteration), as in the trial. Its report is
byte for byte the trial's. ``drt::check_drc`` over the whole die finds the
same 205 markers in the fresh database and in the trial's, and 5 more
same-net M3 markers in the trial's; neither has a short, where the 467
hold 231. So the 467 are the stopped attempt's markers carried into the
retry, not wires, and the same holds for the counts after a DRT-1231 retry
in r23 (round 1's 2,980) and in trial 2's round 1 (1,452). Of the 467, one
lies on a cut M7 span and none within 1 um of a moved clock cell; the box
where they cluster is where the ECO resizes cells in r23 too.

The fix is to route in a new session after a DRT-1231 stop, which the
README lists as an open item. No trunk repair, final timing or sign-off
was run on the fresh database.

What was not run
----------------

- No sign-off, final timing (``12_sta``) or flat timing on the trial
  databases, and no ECO on trial 1. Trial 2's ``final.odb`` keeps the ECO's
  467 routing violations, so it is not a candidate for sign-off as it is.
- The trial cut the strips on a copy of ``9_cts.odb``, so placement and
  the clock tree did not see the change as a rebuild from ``3_pdn`` would.
  Sign-off IR with the cut strips was not run.
- Trial 1 and trial 2 each ran once; nothing was swept.
- The changes were not taken into the flow. Before they are, a build of the
  top from ``3_pdn`` must reproduce trial 2's figures and the ECO's routing
  must end at 0 violations.
