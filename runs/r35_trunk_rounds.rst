Run r35: the trunk layer stage with every group routed, and a case that shows what it mends
==========================================================================================

Run r34 (runs/r34_trunk_layers.rst) left the top's rules check at 24 trunk
segments (11.2 um) below M6: 13 on five nets that stage ``12_trunk_layers``
sent back to their old routing, and 11 on four fault-queue gated clocks
whose groups came after the stage's limit of eight routing rounds in its
last pass. Its case ``tests/cases/trunk_layers_low`` did not fail before the
mend: the ECO's trunk repair also cleared it. r35 raises the limits, lays
out r32's routed top again from 12_bumps, runs the sign-off command at both
levels, replaces the case by one that the trunk repair does not mend, and
runs the stage at the slice too.

It ran in r32's build folder, where every stage of both levels up to
12_bumps was up to date by its content hash, in a clone edited by nobody
during the run: ``make top-gds top-sources THREADS=8`` at 94ab6e1, pinned
to cores 7 to 14, 21:45 to 00:32; then ``signoff run`` at both levels
(the top at 94ab6e1, the slice at 6df89d0, with the same design files),
``make top-rules`` and ``make -k check-targets`` at 94ab6e1, and the case
at 9095ecd.

Changes
-------

- **Limits of stage 12_trunk_layers** (``flow/config/trunk_layers.tcl``,
  94ab6e1): up to 16 routing rounds a pass (was 8) and 6 passes (was 4).
  In r34 the first round of each pass left 9 to 13 nets below M6, and the
  stage's grouping put them in up to 12 groups, one round each: the fault
  queue's gated clocks each take a group of their own, since their pin
  boxes overlap. With eight rounds the groups past the seventh kept the
  first round's routing. A run with no clean pass within the limit leaves
  the input (66 segments here), so two more passes stand in reserve; r35
  did not need them.
- **The stage at the slice** (``flow/flow.mk``, 4893568): after the
  slice's ECO, on the database that the ECO writes in place, with the
  detailed routing stage's guides; ``final.odb`` is replaced only when
  the stage changes it. ``make slice-gds slice-abstract slice-view-pair
  THREADS=8`` at 4893568 in the same build folder ran it alone: "119
  nets, 0 to route again ... 0 segments below M5", nothing routed; the
  slice's ``final.odb``, ``final.def`` and ``final.gds`` kept their MD5
  sums, and the GDS and view stages stayed up to date, so the slice's
  sign-off run above stands for it.
- **Case** ``tests/cases/trunk_layers_low`` (9095ecd, 6df89d0), in ``make
  check-rules-cases``: on the slice, the longest trunk net
  (``clknet_2_3_0_sclk_regs``) and then, one at a time, the trunk net with
  a pin nearest a pin of those chosen, ten nets in all, are routed along
  their guides moved two layers down. The rules check must fail there;
  it must still fail after the ECO's trunk repair (``trunk_repair.sh``),
  the only mend before the stage, which routes all ten at once with M2 to
  M4 open in every net's pin windows; and the stage must bring the trunk
  count back to the good database's.

Trials for the case (session s20, outside the flow, on r32's slice)
-------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Nets below
     - Low database
     - After the ECO's trunk repair
     - After stage 12_trunk_layers
   * - 2 (r34's case)
     - trunk 127
     - 0 (session s19)
     - 0
   * - 6 (three and four threads)
     - trunk 296
     - 0
     - 0
   * - 10 (three and four threads)
     - trunk 351
     - 2
     - 0

With ten nets, the repair's one routing of all ten left one segment below
M5 on ``u_mapping_cache.s7_clock`` (M2, 0.70 um) and one on
``u_address_generator.s2_clock`` (M4, 0.64 um); each overlaps the pin
window of another of the ten nets (``clknet_0_u_mapping_cache.s7_clock``
and ``clknet_leaf_9_sclk``; ``clknet_leaf_0_sclk``) as well as two of its
own (read by a script outside the flow on the repair's database). The
stage's first round left the same two, and its second round, with each
net's own windows alone, left none. The case as committed ran once at
four threads (runs/excerpts/swz_r35_rules.txt): trunk 351, then 2 after
the repair (rules check exit 1), then 0 after the stage, as in the good
database. At another thread count the router may route differently; the
case then says so, since it fails when the repair leaves nothing.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - 12_trunk_layers
     - 2 h 29 min. Pass 1: 22 nets (66 segments below before), 10 left
       by the first round in 6 groups, 19 spliced with 0 segments below,
       the check named 8 (5 trunk nets named beside them, 1 sent back).
       Pass 2: 23 nets, 9 in 8 groups, 23 spliced with 0 below, 7 named.
       Pass 3: 25 nets, 13 in 12 groups, 25 spliced with 0 below, 7
       named (1 sent back). Pass 4: 25 nets, 12 in 11 groups, all routed,
       25 spliced with 0 below; the check named 5 nets beside signal nets
       only; 7 signal nets routed again, 150 markers in the box against
       157, none naming a spliced net: clean, written. In r34 the same
       passes left 2, 9 and 11 segments on spliced nets
   * - 12_hold
     - as in r34: func 4 endpoints under +5 ps at FF, the same 4 launch
       registers swapped from LVT to RVT; ``l23_data[8]_reg/SI`` -7.6 ->
       +0.1 ps; shift nothing more
   * - 12_sta
     - func setup +3.8 ps SS, +140.5 TT, +199.0 FF; hold +19.9, +12.7,
       +0.1 ps; shift setup +219.0 ps at SS, hold as func (r34: +3.8,
       +139.0, +199.0; +19.9, +12.7, +0.1)

The rules check
---------------

``make top-rules`` on r35's final database: **13 trunk segments (7.6 um)
below M6**, padding 0, reserved tracks 0 (r34: 24, 11.2 um; r33: 66,
121.9 um). All 13 lie on the five nets that the stage sent back, the same
five as in r34: ``clknet_0_u_crossbar.u_lane_3.u_port.spare_clock`` (6)
and ``u_registers.u_fault_queue.g_entry[6].u_gate.gated_clk`` (3), named
by a marker after passes 1 and 3; ``clknet_2_2_1_sclk_regs`` (2),
``clock_9_cts_trim_1_57`` (1) and ``u_request3.spare_clock`` (1), with a
router violation in every routing of the first pass. A net sent back
stays out of the later passes. The four gated clocks of r34's 11 segments
are clean.

Sign-off
--------

``signoff run signoff/swz_top.toml --record`` in the run's clone at
94ab6e1, pinned to cores 7 to 14, 00:37 to 01:58
(runs/excerpts/swz_top_r35_signoff.txt): **SIGNOFF PASS (30 passed)**.
``signoff run signoff/swz_slice.toml --record`` on the unchanged slice at
6df89d0, on cores 0 to 6, 00:22 to 00:41
(runs/excerpts/swz_slice_r35_signoff.txt): **SIGNOFF PASS (28 passed)**,
every recorded figure equal to r34's.

.. list-table::
   :header-rows: 1

   * - Check
     - r35
     - r34
   * - setup, func
     - +3.8 ps SS (``u_fill_return.beat_id[5]_reg`` to
       ``fill_ppn[15]_reg``), +140.5 TT, +199.0 FF
     - +3.8, +139.0, +199.0
   * - setup, shift
     - +219.0 ps SS, +437.1 TT, +561.3 FF
     - +218.9, +437.1, +561.2
   * - hold, both modes
     - +19.9 ps SS, +12.7 TT, +0.06 FF (``beat_id[5]_reg`` to
       ``l23_data[8]_reg/SI``)
     - +19.9, +12.7, +0.12
   * - port skew
     - sclk 44.1 ps at SS (limit 50), hclk 48.4 ps (limit 100)
     - the same
   * - clock-pin slew
     - 36.8 ps at TT
     - the same
   * - electrical
     - no pin over slew or capacitance; worst slew 287.5 ps at
       ``u_slice3/req_data[43]`` at SS
     - the same
   * - ir
     - VDD 1.81% (12.7 mV at u_slice0), VSS 1.62% (11.3 mV at u_slice5)
     - the same
   * - drc, lvs, routing
     - pass
     - pass

Hold at FF is the thinnest margin, +0.06 ps, on the path through the
register that 12_hold swapped, as in r34 (+0.12 ps).

``make -k check-targets`` at 94ab6e1, 02:01 to 02:46
(runs/excerpts/swz_r35_targets.txt): every target check passes. Flat
timing reads +3.8 ps setup at SS and +0.1 ps hold at FF on the same top
paths as the sign-off command, and across slice pins +29.9 ps and +11.9
ps (r34: +12.0); instance counts 23,151 a slice, 48,375 top, 233,583 in
all; hit latency 12 cycles; clock insertion passes at every corner in
both modes; the boundary check keeps 3,293 endpoints within 6.8 ps.

Our checks: ``make top-rules`` fails with 13 segments (above); ``make
check-rules-cases THREADS=4`` at 4893568 passes (02:05 to 02:48), the bad
rules case and the trunk layer case, which again gave trunk 351, 2 after
the ECO's trunk repair and 0 after the stage. CI (``.ci/run`` on clean
clones with an empty HOME): ``ci: 14 passed, 0 failed`` at 6df89d0 (about
24 minutes on seven cores) and at 4893568 (on three cores beside the
target checks).

Not done
--------

- The top's release bars, the hand-off, gates, proofs and the target
  cases were not run on r35's layout; r33's results of those steps stand
  for r33's layout only.
- A net that the stage sends back is not routed again in a later pass;
  routing those five again, each in a group of its own, has not been
  tried.
- ``trunk_layer_procs.tcl`` repeats the trunk tracing and the wire-below
  test of ``trunk_hold.tcl``; sharing them would change the ECO stage's
  inputs at both levels and rerun them.
