Session s12: the top rebuilt with the fixes for run r25's misses (run r26)
=========================================================================

Run r25's top missed setup at SS on ``scan_in[12]`` into ``u_slice3`` and
hold at FF after the trunk repair (runs/s11_r25_top_setup.rst). This
session put the fixes named there into the flow, started run r26 from an
empty build folder with them, and ran a preview of r26's top beside it on
r25's slice. The preview found a clock leaf that the new placement had
made too long and an ECO that stopped on DRT-1231 five times in a row. r26
was stopped in its ECO stage; the clock tree stage and the ECO got fixes,
tried as below. No run of this session reached a sign-off verdict at the
top from ``make``. Scripts of the session's own sessions are in
``s12_top_rebuild/``; report excerpts are runs/excerpts/swz_slice_r26_signoff.txt,
swz_top_s12_preview_flow.txt, swz_top_s12_preview_signoff.txt and
swz_top_s12_feed_flow.txt.

Fixes in the flow
-----------------

Commit da02cd2:

- **Slew limit on the views' input pins.** ``timing_view.tcl`` writes
  ``max_transition : 320`` (the kit cells' ``default_max_transition``)
  into every input pin and bus of a timing view, which
  ``write_timing_model`` leaves out. The top's repairs, its ECO and the
  sign-off command now see a slice pin's slew. The views of the slice
  are otherwise unchanged (the slice's ``final.odb``, netlist and LEF
  equal r25's byte for byte).
- **No buffer removal** in the top's clock tree and global routing stages
  (``repair_timing -skip_buffer_removal``): OpenROAD's ``UnbufferMove``
  checks fanout and capacitance but not slew (the public OpenROAD source
  of ``UnbufferMove`` lists a max slew check under TODO), and it took the three repeaters off ``scan_in[12]``'s
  net in r23 and r25.
- **No ``optimize_mirroring`` at the top**, in the clock tree and global
  routing stages.
- **ECO hold margin 20 ps at the top**, where the slice keeps 10 ps: r25's
  trunk repair moved one FF hold path by 11.8 ps.
- **DRT-1231 in the ECO** ends the session, names the pins' nets, and
  ``top_eco.sh`` starts the route pass again in a new session that clears
  those nets' wires first.
- **F5, fourth attempt, in the flow** (runs/s11_trunk_drops.rst):
  ``trunk_cells.tcl`` moves trunk cells off the M5 strap pairs in the
  global routing stage, and ``top_pdn.tcl`` ends the dense M7 strips at
  the slices.
- ``scripts/signoff.sh`` runs the slice's sign-off beside the top's flow,
  and the checks on the final databases in three chains side by side. In
  r26 its first steps ran (the slice's sign-off and rules check beside
  the top's flow); its three final chains have not run yet.

Commit 071f0e5 (ECO) and 599c9b5 (clock tree stage, ECO) follow from the
preview below.

Run r26
-------

``make signoff THREADS=8`` in a fresh clone with ``build`` pointing at a
new, empty folder, started at 10:22 on 26 December at da02cd2, pinned to 7
cores with 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice, RTL to GDS, views and view pair
     - 10:22 to 10:52
     - 23,039 instances; ``final.odb``, ``final.v`` and the LEF equal
       r25's; the views differ from r25's only by the slew limit
   * - slice sign-off (``--record``), beside the top's flow
     - 10:52 to 11:02
     - SIGNOFF PASS, 28 checks, with r25's figures (setup +6.7 ps at SS,
       hold +2.9 ps at FF)
   * - slice sign-off with the release bars (``--release``, own
       ``--out``, one core)
     - 11:13 to 12:06
     - SIGNOFF PASS, 29 checks
   * - slice rules check
     - 11:02
     - FAIL: 4 trunk segments below M5, as in r25
   * - top, synthesis to clock tree
     - 10:52 to 11:07
     - ``9_cts.odb`` byte for byte the preview's
   * - top, global routing
     - 11:07 to 12:17
     - no overflow
   * - top, detailed routing
     - 12:17 to 12:38
     - 0 router violations; ``11_drt.odb`` byte for byte the preview's
   * - top ECO
     - 12:38 to 13:26, stopped
     - the clone moved to 071f0e5 before the stage began (only the ECO's
       scripts changed); round 1's route pass stopped on DRT-1231 three
       times, as the preview's did; the run was stopped once the preview
       had failed the stage on its fifth stop

The top's flow now repeats itself: with the slice built from scratch (r26)
and with r25's slice (the preview), ``9_cts.odb`` and ``11_drt.odb`` are
equal byte for byte, at the same thread count.

The preview of r26's top
------------------------

``make top-gds THREADS=8`` in a second clone at da02cd2 whose build folder
was a copy of r25's, pinned to the other 8 cores. Only the slice's
abstract and the top's stages from its floorplan ran again. Figures of the
flow's stage reports, against r25's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r26 preview
   * - global routing, after repair: setup WNS and TNS at SS (ps)
     - -278.0, -4,045
     - -84.5, -6,055
   * - same, hold WNS at SS and FF (ps)
     - -11.6, -21.5
     - -0.5, -5.1
   * - hold buffers inserted in the global routing stage
     - 50
     - 4,042
   * - clock-pin slew, worst corner, global routing (ps)
     - 85.7
     - 173.3
   * - insertion delay of the top's flops at SS, global routing (ps)
     - 138.5 to 506.9
     - 142.5 to 605.2
   * - trunk cells moved clear of the M5 straps
     -
     - 272 of 1,286, at most 2.05 um; 2 with no clear site
   * - trunk segments below M6 after detailed routing
     - 188 (111.0 um, r23)
     - 79 (40.9 um)
   * - ECO round 1, extracted, before repair: setup and hold at SS (ps)
     - -116.3, -19.8
     - -97.0, +6.8
   * - same, hold at FF (ps)
     - -29.8
     - -4.7
   * - ``scan_in[12]`` to ``u_slice3/scan_in[0]`` after detailed routing,
       extracted, at SS
     - -39.7 ps, 616.1 ps of slew at the pin
     - +14.9 ps, 112.5 ps of slew (four buffers from the port)
   * - slew violations after detailed routing at SS, extracted
     - 159 slice pins over 320 ps (r25's final database)
     - 2: ``u_crossbar.u_lane_2.u_port.in_data[3]_reg/D`` (384.1 ps) and
       ``net14124_far0_buffer/A`` (354.5 ps)

The slew limit closes r25's setup miss: the scan nets into the slices
keep their buffers, and the worst endpoint at global routing is no
longer a slice pin.

A clock leaf carrying a far buffer
----------------------------------

The preview's clock-pin slew rose from 74.7 ps at the clock tree stage to
173.3 ps at global routing and 135.1 ps after detailed routing, at
``u_crossbar.u_lane_2.u_port.in_data[24]_reg/CLK``. Its leaf driver
``wire14126`` is a BUFx16f, the largest clock buffer, at (194.4, 5.9) um
(``s12_top_rebuild`` diagnosis on ``11_drt.odb``). Its net ``net14124``
goes to eight lane 2 port registers 25 to 31 um away and to
``net14124_far0_buffer`` at (163.1, 101.0) um, the buffer that the clock
tree stage gives a leaf's far registers, 95 um up into the spine. So the
far group's wire hangs on the leaf, and the eight registers' clock pins
saw 93.4 to 132.5 ps at SS. The ECO's leaf sizing could not help
(``driver wire14126 not sized``). The late clock on those registers read
-143.4 ps of hold at ``u_crossbar.u_lane_2.u_port.in_data[22]_reg/SI`` in
the global routing stage, whose repair then placed 4,042 hold buffers,
most of them in the crossbar.

Two fixes:

- ECO (071f0e5, ``split_far_clock_loads``): the func pass names a leaf
  net whose driver cannot grow and which feeds a buffer beyond the leaf
  reach (40 um), and the route pass moves those buffers to a new net
  behind a BUFx12f beside the driver. Done in the func pass itself, the
  extraction has no wire for the new net, and the pass's worst setup went
  from -9.1 ps to -88.6 ps (``u_crossbar.u_lane_2.u_port.in_data[22]_reg``);
  so it waits for the route pass.
- Clock tree stage (599c9b5): every leaf that gets far groups drives
  them through a feed buffer beside its driver, so the leaf net never
  carries their wire. Tried below.

DRT-1231 in the ECO
-------------------

In the preview's ECO, round 1's route pass stopped on DRT-1231 five times,
each time on another crossbar register's scan pin, each after about ten
minutes of routing: ``u_crossbar.u_x1_3.entry0[44]_reg/SE``,
``u_x1_2.entry1[2]_reg/SE``, ``u_x1_2.entry0[8]_reg/SE``,
``u_x1_7.entry0[51]_reg/SI`` and ``u_x1_7.entry0[21]_reg/SI``. r26's
ECO stopped on the same first three pins in the same order. Each new session had cleared the wires of
every net named before, so the stage failed (``route pass failed``,
attempt 5). The failing registers stand among the hold buffers of the
global routing stage (five to eight within a micron of each, in
``s12_top_rebuild/loc.tcl``).

The same route pass in a new session with the wires of all 33,089 signal
nets cleared and their guides kept (599c9b5, ``ECO_CLEAR_ALL``,
``s12_top_rebuild/route_clear_all.sh``) routed to 0 violations in 18
minutes with no DRT-1231. ``top_eco.sh`` now does that after any stop on
DRT-1231.

The preview finished by hand
----------------------------

``s12_top_rebuild/finish_preview.sh`` took the preview on from that round
1 route pass with the scripts of 599c9b5, run by hand, because ``make``
would have built it again from the clock tree stage: round 2 of the ECO,
the trunk repair, GDS and the flow's final timing (12:56 to 14:15). So
this top has the ECO's split of ``net14124`` but not the clock tree
stage's fix.

- Round 2, extracted, before repair: setup -15.3 ps at SS, hold -8.6 ps
  at FF; clock-pin slew 56.1 ps at the worst corner (135.1 ps before the
  split); insertion of the top's flops 132.4 to 532.8 ps at SS (579.2 ps
  before). After its passes: setup -10.8 ps at SS, hold +20.0 ps at FF.
  Its route pass changed 166 cells and rerouted 326 nets to 0 violations,
  with no DRT-1231.
- Trunk repair: 21 nets spliced. Rules check on the final database: 52
  trunk segments (29.8 um) below M6, padding 0, reserved tracks 0 (r25:
  144, 64.8 um).
- Flow timing, final (``12_sta``), ps:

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
       - -45.7
       - +121.0
       - +198.2
       - +34.8
       - +18.1
       - -5.1
     * - shift
       - +763.6
       - +831.8
       - +870.9
       - +45.1
       - +30.1
       - +19.8

- Placed instances: 52,215 (42,711 cells and 9,504 taps), 14.5% over the
  plan's 45,600, where our size check allows 10% (r25: 49,017). At the
  start of round 2 the top held 12,176 hold buffers, against 10,074 in
  r25: the ECO's hold margin of 20 ps costs cells.

The sign-off command on the preview (``signoff run signoff/swz_top.toml
--out build/signoff/swz_top_preview``, 14:25 to 14:55) gave ``SIGNOFF FAIL
swz_top (not signed off): 29 passed; failed: slack, record``. Electrical
(slew, now with the slice pins' limit), clocks (clock-pin slew and port
skew), IR, DRC, LVS, routing and levels pass. ``record`` compares with
the figures in runs/signoff.csv, which this run did not rewrite: cell
area 5,767.5 against 5,420.3 um2, wire length 723,610 against 704,430 um,
and setup. Slack::

    fail setup/func/SS: -0.045691 ns (at least 0), u_crossbar.u_lane_2.port_in_ready_reg/QN to u_crossbar.u_lane_2.u_port.in_data[3]_reg/D; 3 of 12908 endpoints miss, by 0.05602 ns in all
    fail hold/func/FF: -0.002234 ns (at least 0), axi_rid[1] to u_fill_return.beat_id[1]_reg/D; 15 of 12904 endpoints miss, by 0.01389 ns in all
    fail hold/shift/FF: -0.002234 ns (at least 0), axi_rid[1] to u_fill_return.beat_id[1]_reg/D; 15 of 12906 endpoints miss, by 0.01389 ns in all

The setup miss is the crossbar's transit into lane 2's port registers
(F2's path), which the late clock of the long leaf had hidden; after
detailed routing ``in_data[3]_reg/D`` had the only data pin over 320 ps
(384.1 ps). The hold misses are AXI read-ID inputs into the fill return
at FF; the ECO's round 2 had left no hold endpoint at FF under +20.0 ps
before its routing, and the routing and the trunk repair took these to
-2.2 ps.

The clock tree stage's fix, to detailed routing
-----------------------------------------------

``make top-gds THREADS=8`` at 599c9b5 in a third clone, on a copy of the
preview's build folder, so that the top ran again from its clock tree
stage (13:18 on, 7 cores). Figures of the flow's stage reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r26 preview
     - 599c9b5
   * - far register groups, and leaf nets with a feed buffer
     - 43 on 36 nets
     - 48 on 39 nets
     - 48 on 39 nets, 39 feed buffers
   * - clock-pin slew, worst corner, clock tree stage (ps)
     - 65.1
     - 74.7
     - 41.6
   * - same, global routing (ps)
     - 85.7
     - 173.3
     - 54.7
   * - same, after detailed routing, extracted (ps)
     - 69.9
     - 135.1
     - 50.9
   * - insertion of the top's flops at SS after detailed routing,
       extracted (ps)
     - 131.1 to 518.1
     - 132.4 to 579.2
     - 131.1 to 554.0
   * - slice clock pins at SS, same (ps)
     - 217.6 to 271.1
     - 234.9 to 272.4
     - 228.7 to 268.2
   * - global routing, after repair: setup WNS and TNS at SS (ps)
     - -278.0, -4,045
     - -84.5, -6,055
     - -111.9, -3,831
   * - same, hold WNS at SS and FF (ps)
     - -11.6, -21.5
     - -0.5, -5.1
     - -22.2, -19.0
   * - hold buffers inserted in the global routing stage
     - 50
     - 4,042
     - 4,373
   * - trunk segments below M6 after detailed routing
     - 188 (111.0 um, r23)
     - 79 (40.9 um)
     - 73 (42.9 um)
   * - ECO round 1, extracted, before repair: setup at SS, hold at FF (ps)
     - -116.3, -29.8
     - -97.0, -4.7
     - -147.4, -6.0
   * - ECO round 1 after its passes, before routing: setup at SS (ps)
     -
     - -5.7
     - -23.8

The feed buffers end the long leaf: the worst clock-pin slew stays near
50 ps through routing, and the insertion delay keeps 46 ps from the
600 ps limit. The hold buffers of the global routing stage are not the
long leaf's doing, since their count stays above 4,000 with it fixed.

The worst setup endpoint is again the crossbar's transit into lane 2's
port registers (``u_crossbar.u_lane_2.u_port.in_data[60]_reg``, -147.4 ps
at SS after detailed routing): the path crosses from the spine to the
south port row, with 82.1 ps in its last wire (248.0 ps of slew at the
pin). This register takes its clock at 367.4 ps; in the preview, after
detailed routing, the registers on the long leaf took theirs at about
456 ps (``in_data[24]_reg``, 456.2 ps, ``s12_top_rebuild/worst.tcl``),
which covered the transit. The ECO's sizing brought it to -23.8 ps before its
first routing.

That routing, inside ``top_eco.sh``, stopped on DRT-1231 on two pins
(``u_crossbar.u_x1_2.entry0[49]_reg/SE`` and ``slice_req_data[188]_reg/SI``);
the new session cleared the wires of all 33,222 signal nets, kept their
guides, and routed round 1 to 0 violations (4,476 new or resized cells,
8,867 nets rerouted, 15:31 to 15:50). The run was stopped there, before
round 2's extraction, at the session's end.

What follows
------------

- The crossbar's transit into lane 2's port registers (design review
  finding F2) needs a structural fix: the port registers sit in the south
  port row, about 95 um from the crossbar's lane logic in the spine. With
  the long leaf fixed, no late clock covers it.
- The ECO's hold margin of 20 ps added hold buffers that take the top
  over its instance plan; a hold repair after the trunk repair, on the
  few endpoints it moves, would let the margin go back to 10 ps.
- The clearing of every signal net after DRT-1231 has run by hand on the
  preview and once inside ``top_eco.sh`` (round 1 of the trial above);
  a full build has still to take it through both rounds.
- A full ``make signoff`` from an empty folder, started at the beginning
  of a session, once the top meets timing in a trial to GDS.
