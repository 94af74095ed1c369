Run r32: make signoff from an empty build folder at cc317e2
===========================================================

``make signoff THREADS=8`` in a fresh clone of cc317e2 with ``build``
pointing at a new, empty folder, started at 19:24 on 27 December and
pinned to 11 cores (4 to 14). Nobody edited the clone while it ran, and
The top's flow ended at 01:48 (20,112 s) and its sign-off at 02:59. The
steps after them had not all ended when this record was written. It carries the four repairs of session s16
(runs/s16_repairs.rst): the replay queue and the AHB bridge (e6276ee), the
hand-off abstracts with open reserved tracks (4589caa, d7e3e31), and the
constraint check without the ``mshr[3]`` allowance (e6276ee), with the
slice ECO's setup repair that only resizes (6f93567). CI ran on a clean
clone of 56100f8 on cores 0 to 3 during the slice's flow, and the slice's
release bars ran there during the top's flow.

Before r32
----------

- **r30**, ``make signoff THREADS=8`` at e6276ee (the four repairs) from an
  empty build folder, stopped in the slice's ECO: its setup repair failed
  on RSZ-0074 at the QN net of a ``fill_slot`` register. A fresh global
  route of that net first gave the same error.
- **Trial s16e**, the slice's ECO again on r30's routed slice, with setup
  repair that only resizes (``-skip_buffering -skip_gate_cloning
  -skip_buffer_removal -skip_pin_swap``, 6f93567): 34 cells resized, setup
  at SS from +1.4 to +9.4 ps and hold at FF from +0.6 to +10.2 ps with 8
  hold buffers, in the ECO's own timing.
- **r31**, ``make signoff THREADS=8`` at a6ccebc in a build folder that
  held r30's slice stages and s16e's ECO (same content hashes). The slice
  passed the sign-off command again at cc317e2 on r31's databases
  (28 passed; release bars 29). The top reached the ECO's trunk repair:
  -70.9 ps of setup at SS after global routing with no overflow, +15.1 ps
  after the ECO's first round and +18.1 ps before its second, with both
  routing rounds free of violations. The machine was then shut down and
  r31's build folder was lost; nothing of its top was signed off.

Steps
-----

``scripts/signoff.sh`` ran every step; ``build/release/*.result``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - slice_flow
     - pass
     - 2,907
   * - slice_signoff
     - pass, SIGNOFF PASS (28 passed)
     - 799
   * - slice_rules
     - pass: trunk 0, padding 0, reserved tracks 0
     - 21
   * - top_flow
     - pass
     - 20,112
   * - top_signoff
     - FAIL: rebuilt, electrical, ir (below)
     - about 4,200
   * - top_rules
     - FAIL: 66 trunk segments (121.9 um) below M6; padding 0, tracks 0
     - 98
   * - gates
     - pass
     - 468
   * - rules_cases
     - pass
     - 127
   * - proofs
     - pass
     - 137
   * - handoff, handoff_cases, targets, targets_cases
     - not ended when this record was written; the hand-off's tracks
       read-back had passed on both levels (2,345 reserved M7 tracks of
       the top and 330 M6 tracks of the slice open, 0 clashes)
     -

Slice
-----

The slice is not the one of r30 and s16e, though its inputs differ from
r30's only in the ECO's script: its routed database before the ECO reads
+9.1 ps of setup at SS and +4.7 ps of hold at FF (r30: +1.4 and +0.6), so
the ECO found no setup miss and added 7 hold buffers (``12_eco.txt``). The
cause of the difference was not traced. The trunk repair spliced all 7
rerouted trunk nets with no violation, and the rules check passes with
no trunk segment below M5 (the fifth attempt, in the flow since 0a8f406,
in its first full build).


The slice's sign-off inside the run (``signoff run signoff/swz_slice.toml
--record``) gave SIGNOFF PASS with 28 checks, and its release bars, run
beside the top's flow into a folder of its own (``--release --out
build/signoff/swz_slice_release_r32``), SIGNOFF PASS with 29.

.. list-table::
   :header-rows: 1

   * - Figure (report.json of the run inside make signoff)
     - swz_slice, r32
     - swz_slice, r29
   * - Setup, func, SS / TT / FF (ps)
     - +9.8 / +257.9 / +299.6
     - +6.7 / +239.0 / +295.5
   * - Setup, shift, SS (ps)
     - +4,944.0
     - +4,934.8
   * - Hold, func and shift, SS / TT / FF (ps)
     - +27.6 / +15.8 / +5.4
     - +25.5 / +13.7 / +2.9
   * - Port skew at SS (ps, limit 50)
     - 15.9
     - 12.1
   * - Clock-pin slew at TT (ps)
     - 27.3
     - 28.9
   * - Static IR drop, VDD / VSS
     - 0.95% / 0.95% (6.6 and 6.7 mV)
     - 0.95% (6.6 mV)
   * - Die area (um2)
     - 8,262.5
     - 8,251.1
   * - Rules check
     - PASS: trunk 0, padding 0, reserved tracks 0
     - FAIL: 4 trunk segments (2.7 um) below M5

Top
---

The top's flow, from the reports of each stage
(runs/excerpts/swz_top_r32_flow.txt and the stage logs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - global placement
     - -0.7 (ideal clocks)
     -
     - 35,223 instances, 62.5% utilization
   * - clock tree, after repair
     - +0.1
     - -24.2 at SS, -42.3 at FF
     -
   * - global routing, after repair
     - -115.7, from ``u_miss_arbiter.hold_valid[2]_reg`` to
       ``axi_araddr[4]_reg`` through weak drivers on long wires
     - +1.9 at SS, -20.3 at FF
     - overflow 0
   * - detailed routing
     -
     -
     - 0 violations
   * - ECO round 1
     - -107.3 -> +20.4 before routing
     - shift -28.1 -> +30.2 at SS
     - 1,224 new or resized cells; routing stopped on DRT-1231 at
       ``u_request6.spare_data[41]_reg/SE``, and the flow's second session
       cleared the wires of 36,266 signal nets and routed them again
       without violation
   * - ECO round 2
     - -100.0 -> +20.2 before routing, on crossbar paths from
       ``u_x1_0.read_pointer_reg`` into ``u_lane_5`` after the full reroute
     - +29.6 at SS, +11.1 -> +15.0 at FF
     - 57 new or resized cells, 115 nets, 0 violations
   * - trunk repair
     -
     -
     - five splice passes, 27 nets spliced with no violation
   * - final timing (``12_sta.txt``)
     - func +19.6 / +144.2 / +200.4 (SS / TT / FF); shift +219.1 at SS
     - +19.7 / +12.5 / +8.4
     - 38,777 logic cells, 63.9% utilization

The rules check then found 66 trunk segments (121.9 um) below M6
(``make top-rules``; r29: 24, 17.1 um), with clean padding and reserved
tracks. The first violations it lists include one run of 92.1 um on M5
of ``net24038``; which clock net that is, and why the trunk repair did
not take it back to M6, was not traced.

The top's sign-off inside the run (runs/excerpts/swz_top_r32_make_signoff.txt)
failed on three checks:

.. code-block:: text

   FAIL  rebuilt      signoff/swz_top.sources.toml: differs from build/swz_top/bump_sources.toml
   FAIL  electrical   slew: 68 pins over; worst u_miss_arbiter.g_hold[6].vpn[23]_reg/SE 0.5672 ns (at most 0.32)
   FAIL  ir           drop/VDD 2.1674 % (at most 2), 15.2 mV at u_slice3; drop/VSS 2.0933 %

Setup and hold passed at every corner in both modes: func setup +19.6 /
+144.2 / +200.4 ps (SS / TT / FF), shift setup +219.1 ps at SS, hold +19.7
/ +12.5 / +8.4 ps. Port skew at SS 43.3 ps (sclk) and 48.4 ps (hclk, limit
100), clock-pin slew 36.8 ps, die area 114,370 um2, no router violation,
the deck clean, no open. The stale bump-source file and the scan-enable
slew at the miss arbiter's hold registers were not looked into before
the work landed, nor whether the IR miss follows from the stale sources.
None of the three is mended, and the top is not signed off.
