Run r23: both levels from an empty build folder with the session s9 flow, and the release bars
=============================================================================================

Run r23 is ``make signoff THREADS=8`` in a fresh clone at cbbb116, with
``build`` pointing at a new, empty folder, started at 21:39 on 25 December.
It is the first full build with the slice's new timing views, the hand-off
read-back that moves the SPEF to the wrapper's level, and the trunk repair
at the end of both levels' ECO stages (runs/s9_boundary_views.rst,
runs/s9_trunk_hold.rst).

The session that started it ended while the top was in detailed routing,
which stopped the run. At 23:23 the same command was started again in the
same clone and folder, pinned to 7 cores (``taskset``) with the thread
count unchanged at 8. The stages that had finished were kept, since each
stage is redone only when the content of its inputs changes; the top's
detailed routing began again from its global-routed database. The slice's
GDS was streamed again. Every step of ``scripts/signoff.sh`` then ran to
its end without a hand step, which r22 did not.

The commits after cbbb116 up to this record's change the flow's scripts
only in their comments (61 files), the README and the runs folder. Each
changed file under ``flow/`` was compared between the two commits with
comment and blank lines taken out, and all are equal, so a build at the
later commits runs the same code. A second build from HEAD (5d9151f) was
started beside it and stopped in the slice's synthesis, to free its cores
for the trial in runs/s10_trunk_held_route.rst.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice, RTL to GDS and views
     - 21:39 to 22:02
     - 23,039 instances, as in r22
   * - top, synthesis to global routing
     - 22:02 to 23:05
     - no overflow; setup -122.1 ps at SS before the trunk's routing
   * - top, detailed routing, first start
     - 23:05 to the session's end
     - stopped
   * - slice sign-off (``--record``)
     - 23:24 to 23:32
     - SIGNOFF PASS, 28 checks
   * - slice rules check
     - 23:32
     - FAIL: 4 trunk segments below M5, padding 0, reserved tracks 0
   * - top, detailed routing
     - 23:33 to 23:50
     - 0 router violations; 188 trunk segments below M6 (111.0 um)
   * - top ECO, two rounds
     - 23:50 to 00:34
     - round 1's routing stopped twice on DRT-1231 (each net cleared and
       routed again) and ended with 2,980 violations; round 2 ended with 0
   * - top trunk repair
     - 00:34 to 01:00
     - 52 nets routed again in pass 2, 34 spliced after four rounds of the
       check; no design-rule marker names a spliced net
   * - top final timing, GDS, picture and IR sources
     - 01:00 to 01:05
     - flow timing below
   * - top sign-off (``--record``)
     - 01:05 to 01:34
     - SIGNOFF PASS, 30 checks
   * - top rules check
     - 01:35
     - FAIL: 119 trunk segments below M6, padding 0, reserved tracks 0
   * - hand-off views and read-back
     - 01:35 to 01:48
     - every read-back passes
   * - scan shift and four-state reset, own targets and their bad cases,
       rules-check cases, mutant proofs
     - 01:48 to 02:29
     - see below; the summary reads ``release: 9 steps passed, 3 failed``
       (the two rules checks and ``check-targets``, on the boundary check)

The slice's release run (``--release -j 4``, 23:41 to 23:49) and the top's
(``--release -j 8``, 01:08 to 01:36) ran beside the build on the other
cores, each with its own ``--out``.

The top's flow timing after the ECO and the trunk repair, one corner and
mode a session with the extraction that signoff uses
(``flow/scripts/top_sta.sh``, runs/excerpts/swz_top_r23_flow.txt):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +10.2
     - +136.8
     - +203.5
     - +17.0
     - +8.0
     - +2.9
   * - shift
     - +793.7
     - +854.9
     - +888.9
     - +26.9
     - +15.3
     - +9.4

The ECO left hold at FF at +10.0 ps before the trunk repair (its report,
``12_eco.txt``); the repair's new trunk routing took it to +2.9 ps, with no
timing repair after it.

Verdicts
--------

- ``swz_slice``: SIGNOFF PASS, 28 checks (``--record``,
  runs/excerpts/swz_slice_r23_signoff.txt). Setup +6.7 ps at SS, +239.0 at
  TT, +302.4 at FF; hold +25.5, +13.7 and +2.9 ps, the same in shift mode;
  IR 0.95% VDD and 0.91% VSS; no pin over slew (worst 277.8 ps at SS);
  clock-pin slew 28.9 ps at TT; port-register skew 12.1 ps at SS; 23,039
  instances.
- ``swz_top``: SIGNOFF PASS, 30 checks (``--record``,
  runs/excerpts/swz_top_r23_signoff.txt). Setup +10.2 ps at SS, +120.9 at
  TT, +188.5 at FF; hold +17.0, +8.0 and +2.9 ps, the same in shift mode;
  no open net of 41,270 and no router violation; no pin over slew (worst
  294.1 ps at SS) or capacitance; clock-pin slew 54.5 ps at TT;
  port-register skew 44.1 ps at SS; IR 1.78% VDD and 1.70% VSS; die
  114,171 um2; levels passes on the slice's run.
- With the release bars (``signoff run signoff/swz_slice.toml --release -j
  4 --out build/signoff/swz_slice_release`` and ``signoff run
  signoff/swz_top.toml --release -j 8 --out
  build/signoff/swz_top_release``): SIGNOFF PASS at both levels, 29 and 31
  checks, nothing open (runs/excerpts/swz_r23_release.txt).

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - rules check, slice
     - ``make slice-rules THREADS=8``
     - fails: 4 trunk segments (2.7 um) below M5; padding 0; reserved tracks 0
   * - rules check, top
     - ``make top-rules THREADS=8``
     - fails: 119 trunk segments (59.3 um) below M6; padding 0; reserved
       tracks 0
   * - scan shift and four-state reset
     - ``make gates``
     - pass: 4 and 40 chains shift at their stitched lengths; outputs known
       after reset
   * - sizes, latency, clock insertion, flat timing
     - ``make -k check-targets``
     - pass: 23,039 and 49,122 instances (233,434 in all, +1.5% on the plan;
       the top +7.7%); 12-cycle hit latency; insertion 371.4 to 485.6 ps at
       SS from the pin; flat setup +9.7 ps at SS and hold +2.9 ps at FF in
       both modes
   * - slice views against flat timing
     - ``make check-boundary`` (in ``check-targets``)
     - fails, in both modes: setup at SS on 64 endpoints (worst +20.3 ps at
       ``scan_out[30]``), hold at SS on 1,343 (worst +64.5 ps), setup at FF
       on 324 in func and 325 in shift (worst +45.3 ps), hold at FF on 64
       (worst -13.3 ps at ``scan_out[30]``)
   * - bad inputs of those checks
     - ``make check-targets-cases``, ``make check-rules-cases``
     - pass: each bad input is rejected, as it must be
   * - mutant proofs
     - ``make mutant-proofs``
     - pass: 9 of 9

The own checks read signoff's netlists and parasitics of this run, as
``scripts/signoff.sh`` runs them after the top's sign-off run.

Hand-off views
--------------

``make handoff THREADS=8`` built both levels' views and read each one back:
layout by KLayout (0 errors at each level), Liberty, netlist, supplies and
the wrapper by OpenSTA, the wrapper within its 25 ps tolerance on all 32
figures of each mode at the top. The manifest (68 files, checkout
``cbbb116+changes``, since the sign-off runs' ``--record`` had changed
``runs/signoff.csv`` in the clone) is in
runs/excerpts/handoff_r23_manifest.txt.

.. list-table::
   :header-rows: 1

   * - View
     - ``swz_slice`` (bytes)
     - ``swz_top`` (bytes)
   * - GDS (the top merged with its slices)
     - 33,952,876
     - 219,382,274
   * - LEF abstract
     - 57,625
     - 285,533
   * - netlist, without and with supply pins
     - 2,480,482 and 3,133,804
     - 4,575,750 and 5,764,572
   * - SPEF, each of SS, TT and FF
     - 34,641,493
     - 94,138,825
   * - SDC, func and shift
     - 122,211 and 123,972
     - 656,901 and 658,877
   * - Liberty, func at SS, TT and FF
     - 344,392, 343,185 and 343,042
     - 1,441,826, 1,443,705 and 1,446,470
   * - Liberty, shift at SS, TT and FF
     - 49,874, 49,754 and 49,699
     - 214,008, 213,993 and 213,957
   * - rules-check report
     - 936
     - 2,281

What was not run or not met
---------------------------

- The rules check fails at both levels (``signoff/pending``: ``top-rules``,
  ``slice-rules``), after three attempts at the top (r19, s9, and the trial
  of runs/s10_trunk_held_route.rst).
- The boundary check fails (``check-boundary``), after two attempts.
- Release 1.0 was not declared, since those two deliverables of the
  requirements are not met.
- The run was stopped once and started again, as described above.
