Run r34: trunk layer and hold stages on r33's routed top
========================================================

Run r33 (runs/r33_release.rst) left the top's rules check failing with 66
trunk segments (121.9 um) below M6. Session s18 traced them
(runs/s18_trunk_layers.rst). r34 adds two stages after 12_bumps,
``12_trunk_layers`` and ``12_hold``, lays out r32's routed top again with
them, and runs the sign-off command at both levels. It ran in r32's build
folder, where every stage of both levels up to 12_bumps was up to date by
its content hash, in a clone edited by nobody during a run: ``make top-gds
top-sources THREADS=8`` at 891a8c7 (to 12_trunk_layers and 12_sta) and at
78b331d (12_hold to the picture), pinned to cores 7 to 14; then
``signoff run`` at both levels and our rules checks at 78b331d.

What was read
-------------

- **The trunk repair's last pass on r32's top** (``build/swz_top/trunk_repair``,
  read again with a script outside the flow): its routing of the 41 nets
  left 24 segments below M6 beyond a pin's reach, and 23 of them lay
  within the pin window of another net of the same routing. The windows
  open the layers below M6 for every net routed at once, so in the fault
  queue's clock-gate cluster one net ran on M2 to M5 through the windows
  of its neighbours' pins.
- **The same pass's checks**: of the 41 nets, the check after the splice
  named 9, and the repair sent those back to their old routing while the
  other 32 kept routing that had been drawn round them. In the next four
  checks nets that had been routed round a net sent back shorted it
  (``net24038`` against ``g_entry[14]``, ``[3]`` and ``[10]``), and went
  back too: 14 nets in all, among them ``net24038`` with its 92.1 um of M5.

Changes
-------

- **Stage 12_trunk_layers** (``flow/scripts/trunk_layers.sh``,
  ``trunk_layers_hold.tcl``, ``trunk_layer_procs.tcl``,
  ``trunk_layers_markers.py``, ``flow/config/trunk_layers.tcl``; 891a8c7),
  on 12_bumps' database. A pass routes every trunk net with wire below M6
  in a first round, the other nets held as special wires and M2 to M5
  blocked outside the pins' windows, as the trunk repair does. Then each
  net that the first round left with wire below, or with a violation, is
  routed again in a round of its own session, in groups whose pins lie at
  least 1 um apart, with the windows of that group's pins alone. A second
  detailed routing in one session read the nets as the first had left
  them: in a trial (stopped at 16:29) the second routing, meant for 4
  nets, reported the first's 1,011 um of wire for all 22. Hence one
  session a round. Each net
  keeps its clean routing with the least wire below; the nets are spliced
  into the DEF and checked as in the trunk repair. When a marker names a
  net, nothing is kept: the next pass routes every net again, with a trunk
  net named beside a spliced one routed too, and a net named alone, or
  beside a net of a later round, sent back. Markers beside signal nets
  alone go to the trunk repair's neighbour step. The stage stops at the
  first clean pass, after at most four passes and eight rounds a pass.
- **Stage 12_hold** (``flow/scripts/top_hold.sh``, ``top_hold_vt.tcl``;
  78b331d). The reroute moved clock arrivals, and stage 12_sta read hold
  at FF at -7.6 ps on ``l23_data[8]_reg/SI`` and -2.9 ps on
  ``l22_data[14]_reg/SI`` (r33: +8.4 ps). For each path under +5 ps at
  FF, the cells on its data side (the launch register and the buffers
  before the endpoint) go from LVT or SLVT to RVT, whose layout is the
  same, while the endpoint's hold slack rises and setup through the cell
  at SS stays above +2 ps. No cell moves and no wire changes.
- **Case** ``tests/cases/trunk_layers_low``, in ``make
  check-rules-cases``: on the slice, the longest trunk net
  (``clknet_2_3_0_sclk_regs``) and the trunk net with a pin nearest one of
  its pins (``clknet_0_sclk_regs``, 0.061 um) are routed along their
  guides moved two layers down (127 segments below M5). The rules check
  must fail there, and the stage must bring the trunk count back to the
  good database's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - 12_trunk_layers
     - 1 h 52 min. Pass 1: 22 nets (66 segments below before); the first
       round left 20 segments on 7 nets and violations naming 3; 10 nets
       in 6 groups routed again; 19 nets spliced with 0 segments; the
       check named 8 nets (5 trunk nets named beside them, 1 sent back).
       Passes 2 and 3 likewise named 7 nets each. Pass 4: 25 nets; the
       first round left 22 segments on 12 nets, in 11 groups, of which
       the round limit of eight let 7 be routed; 25 nets spliced with 11
       segments left on them; the check named 5 nets, beside signal nets
       only; 7 signal nets routed again, 150 markers in the box against
       157, none naming a spliced net: clean, written
   * - 12_hold
     - func: 4 endpoints under +5 ps at FF, 4 launch registers swapped
       from SDFHx1 LVT to RVT (``u_fill_return.beat_id[5]_reg``,
       ``l20_data[40]_reg``, ``u_crossbar.u_lane_2.u_port.spare_data[5]_reg``
       and ``[55]``); ``l23_data[8]_reg/SI`` -7.6 -> +0.1 ps (setup through
       its launch register at SS +3.8 ps after the swap),
       ``l22_data[14]_reg/SI`` -2.9 -> +6.7 ps; shift: nothing more
   * - 12_sta
     - func setup +3.8 ps SS, +139.0 TT, +199.0 FF; hold +19.9, +12.7,
       +0.1 ps; shift setup +218.9 ps at SS, hold as func (r33: setup
       +19.5 ps at SS, hold +8.4 ps at FF)

The rules check
---------------

``make top-rules`` on r34's final database: **24 trunk segments
(11.2 um) below M6**, padding 0, reserved tracks 0 (r33: 66 segments,
121.9 um; r29: 24, 17.1 um). The long M5 run of ``net24038`` is gone.
The 24 (listed in full by a copy of the check with its example limit
raised, run outside the flow):

- 13 on five nets that kept their old routing:
  ``clknet_0_u_crossbar.u_lane_3.u_port.spare_clock`` (6),
  ``u_registers.u_fault_queue.g_entry[6].u_gate.gated_clk`` (3),
  ``clknet_2_2_1_sclk_regs`` (2), ``clock_9_cts_trim_1_57`` (1) and
  ``u_request3.spare_clock`` (1). Three had a router violation in every
  routing of the first pass, two were sent back by a marker in passes 1
  and 3.
- 11 on four fault-queue gated clocks (``g_entry[7]``, ``[9]``, ``[10]``,
  ``[13]``) whose groups came after the round limit in pass 4, so they
  kept their first-round routing, which ran below M6 in other nets'
  windows.

The limit of eight rounds was set before any run and is what left the
second group. Raising it lets every group of pass 4 run (four more
rounds of about 4 minutes); that has not run.

The case ``trunk_layers_low`` passes with the stage (127 segments, rules
check exit 1; 0 after the stage). Run outside the flow on the same low
database, the ECO's trunk repair also brings it to 0, so the case shows
the stage mending a trunk net routed below its layers, but not the window
sharing or the send-back cascade that the stage mends at the top: with
only two nets, the repair's shared windows left nothing below. Only the
top's own rules check shows those.

Sign-off
--------

``signoff run signoff/swz_top.toml --record`` at 78b331d in the clone,
pinned to cores 7 to 14, 19:01 to 20:12 (runs/excerpts/swz_top_r34_signoff.txt):
**SIGNOFF PASS (30 passed)**. ``signoff run signoff/swz_slice.toml
--record`` on the unchanged slice, 18:46 to 18:58
(runs/excerpts/swz_slice_r34_signoff.txt): **SIGNOFF PASS (28 passed)**,
figures equal to r33's.

.. list-table::
   :header-rows: 1

   * - Check
     - r34
     - r33
   * - setup, func
     - +3.8 ps SS (``u_fill_return.beat_id[5]_reg`` to
       ``fill_ppn[15]_reg``, through the register that 12_hold swapped),
       +139.0 TT, +199.0 FF
     - +19.5, +143.4, +201.8
   * - setup, shift
     - +218.9 ps SS, +437.1 TT, +561.2 FF
     - +219.1, +437.2, +561.0
   * - hold, both modes
     - +19.9 ps SS, +12.7 TT, +0.1 FF (``beat_id[5]_reg`` to
       ``l23_data[8]_reg/SI``)
     - +19.7, +12.5, +8.4
   * - port skew
     - sclk 44.1 ps at SS (limit 50), hclk 48.4 ps (limit 100)
     - 43.3, 48.4
   * - clock-pin slew
     - 36.8 ps at TT
     - the same
   * - electrical
     - no pin over slew or capacitance; worst slew 287.5 ps at
       ``u_slice3/req_data[43]`` at SS
     - the same
   * - ir
     - VDD 1.81% (12.7 mV at u_slice0), VSS 1.62% (11.3 mV at u_slice5)
     - 1.81%, 1.61%
   * - drc, lvs, routing
     - pass; 0 opens, 0 shorts, 0 router rule violations
     - pass

Our checks: ``make top-rules`` fails with 24 segments (above);
``make slice-rules`` was not run again (the slice is unchanged, r33: trunk
0); ``make check-rules-cases`` passes, the new case among them
(runs/excerpts/swz_r34_rules.txt). CI (``.ci/run`` on clean clones with an
empty HOME): ``ci: 14 passed, 0 failed`` at 78b331d (about 25 minutes on
six cores beside the top's sign-off) and at 853b4ee (16 minutes on eight).

Margins: hold at FF is +0.1 ps and setup at SS +3.8 ps, both on paths of
the one register that 12_hold swapped. In r33 our flat timing check read
hold at FF 2.0 ps below the sign-off command (+6.4 against +8.4 ps), so a
flat miss of about 2 ps was possible here. ``make -k check-targets`` at
78b331d (runs/excerpts/swz_r34_targets.txt) read flat timing at +3.8 ps
setup at SS and +0.1 ps hold at FF on the same top paths, and across
slice pins +29.9 ps and +12.0 ps: it passes at SS and FF in both modes,
as do the instance counts (48,375 top, 233,583 in all), the hit latency
(12 cycles), clock insertion and the boundary check (3,293 endpoints
within 6.8 ps): every target check passes.

Not done
--------

- The rest of ``make signoff`` (the top's release bars, hand-off, gates,
  proofs, target cases) did not run on r34's layout in this session; r33's
  results of those steps stand for r33's layout only.
- The slice's flow has no separate checkpoint after its ECO (it writes
  ``final.odb`` in place), and its rules check is clean, so the trunk
  layer stage runs at the top only. The scripts take either level's
  database, as the case shows on the slice.
- ``trunk_layer_procs.tcl`` repeats the trunk tracing and the wire-below
  test of ``trunk_hold.tcl``; sharing them would change the ECO stage's
  inputs at both levels and rerun them.
