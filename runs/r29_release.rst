Run r29: make signoff from an empty build folder at 172a4e0, release 1.0
======================================================================

``make signoff THREADS=8`` in a fresh clone of 172a4e0 with ``build``
pointing at a new, empty folder, started at 03:27 on 27 December and
pinned to 8 cores (7 to 14). Nobody edited the clone while it ran, and
the run ended at 08:43 (5 h 16 min; r28 took 4 h 16 min, and this run shared the
machine with the session's trials on the other cores). Against r28 it carries the flow's
reading of the parasitics before the SDC (1c41d82), the top ECO's bypass
of late port registers' trim buffers (6fe47a9), and the comment pass over
the flow scripts, which changed no command.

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
     - 2,011
   * - slice_signoff
     - pass, SIGNOFF PASS (28 passed)
     - 655
   * - slice_rules
     - FAIL: 4 trunk segments (2.706 um) below M5
     - 8
   * - top_flow
     - pass
     - 12,037
   * - top_signoff
     - FAIL: **clocks**, on the stale pending row only (below); 29 passed
     - 2,645
   * - top_rules
     - FAIL: 24 trunk segments (17.133 um) below M6; padding 0, tracks 0
     - 100
   * - handoff
     - pass: every view built and read back
     - 3,020
   * - handoff_cases
     - pass
     - 53
   * - gates
     - pass
     - 449
   * - targets
     - pass
     - 1,954
   * - targets_cases
     - pass
     - 293
   * - rules_cases
     - pass
     - 99
   * - proofs
     - pass
     - 131

The summary reads ``release: 10 steps passed, 3 failed``.

The top's sign-off inside the run failed on one item only:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 2032 s
           fail pending/port_skew/func/SS/sclk: nothing fails under the pending row swz_top:clocks:port_skew/func/SS/sclk: remove the row

Port skew itself passed, so the row in ``signoff/pending`` had become
stale. It was removed (91bab4a), and the top's sign-off and release bars
were run again on r29's unchanged databases, each in its own output
folder, from a clone of 91bab4a whose ``build`` is r29's folder:

.. code-block:: text

   signoff run signoff/swz_top.toml --record --out build/signoff/swz_top_r29s
   SIGNOFF PASS swz_top: 30 passed; not applicable: frozen, antenna, faults, record
   signoff run signoff/swz_top.toml --release --out build/signoff/swz_top_release_r29s
   SIGNOFF PASS swz_top: 31 passed; not applicable: frozen, antenna, faults

The slice's release bars ran on r29's slice beside the flow
(``--release --out build/signoff/swz_slice_release``):
``SIGNOFF PASS swz_slice: 29 passed``.

Figures
-------

From ``report.json`` of the slice's run inside ``make signoff`` and of the
top's run above (sign-off command 1.6d):

.. list-table::
   :header-rows: 1

   * - Figure
     - swz_slice
     - swz_top
   * - Verdict
     - SIGNOFF PASS (28); release bars PASS (29)
     - SIGNOFF PASS (30) on the run again at 91bab4a; release bars PASS (31)
   * - Setup, func, SS / TT / FF (ps)
     - +6.7 / +239.0 / +295.5
     - +16.0 / +139.5 / +202.2
   * - Setup, shift, SS (ps)
     - +4,934.8
     - +225.4
   * - Hold, func and shift, SS / TT / FF (ps)
     - +25.5 / +13.7 / +2.9
     - +33.9 / +21.4 / +13.7
   * - Port skew (ps, limit 50)
     - 12.1
     - 47.0 at SS
   * - Clock-pin slew (ps)
     - 28.9
     - 44.0
   * - Static IR drop
     - 0.95% (6.6 mV)
     - 1.78% (12.4 mV)
   * - Placed cells (signoff)
     - 21,771
     - 38,862
   * - Die area (um2)
     - 8,251.1
     - 114,171.2

The slice's figures equal those of r23 to r28. The top's timing equals
that of trial s14b (runs/s14_port_reference.rst) at every corner, which
ran the same ECO on r28's routed top. The top up to its ECO was the same
as r28's (``10_grt.txt`` and the ECO's first-round report are identical).

Our own checks (runs/excerpts/swz_r29_own_checks.txt): flat timing
passes at SS and FF in both modes (setup +9.7 ps at SS, hold +3.9 ps at
FF; across slice pins setup +27.5 ps at SS and hold +15.6 ps at FF), the
boundary check passes on all 3,293 endpoints within 5.9 ps, clock
insertion passes at every corner in both modes (340.2 to 451.0 ps at the
top at SS), and the size check counts 23,039 instances per slice (+0.2%
from the plan), 48,366 at the top (+6.1%) and 232,678 in all (+1.2%).
The gates, the mutant proofs and every bad case pass.

Port skew
---------

The top ECO's first round took five trim buffers of the clock tree stage
off the clock paths of port registers more than 40 ps after their mean
late arrival at SS, among them ``clock_9_cts_trim_1_4_buffer``, which had
made lane 4's L2 data registers late in r28 (``12_eco.log``):

.. code-block:: text

   ECO: trim buffer clock_9_cts_trim_1_4_buffer taken out, 2 loads on clknet_leaf_13_sclk

Port skew at SS fell from 51.0 ps (r28) to 47.0 ps.

Rules check
-----------

The top has 24 trunk segments (17.1 um) below M6 after the ECO's trunk
repair (r28: 28), and the slice 4 (2.7 um) below M5. Padding and reserved
tracks are clean at both levels. Both rows stay in ``signoff/pending``,
and the design is therefore not signed off. A fifth attempt is in
runs/s15_trunk_neighbours.rst.

Hand-off
--------

The run's own hand-off step (at 172a4e0) built and read back every view.
Session s15 found that its shift models carry no arcs for the pins of
registers behind clock gates (runs/s15_shift_clock_gates.rst), which the
read-back of that commit could not see. The hand-off was therefore built
again from r29's final databases at 6ff642a, with the fix and its new
check (``make handoff handoff-cases HANDOFF_NO_DEPS=1 THREADS=4`` into a
folder of its own, 50 minutes). Every read-back passed at both levels
and in both modes, the netlist read-back found an arc on all 1,418 of
the top's and all 352 of the slice's shift-model pins that have one in
func, and every bad case was rejected. The hand-off's reference figures
on r29's top in shift at SS are +225.4 ps of setup and +33.9 ps of hold,
as signoff reads them. The manifest of that build is
``r29_release/handoff_manifest.tsv``, and it is the hand-off of release
1.0.

.. list-table::
   :header-rows: 1

   * - View
     - swz_slice
     - swz_top
   * - GDS (the top merged with its slices)
     - 34.0 MB
     - 219.4 MB
   * - LEF abstract
     - 57.6 kB
     - 285.5 kB
   * - Liberty, 18 files (SS, TT and FF by mode, with the early and late pair)
     - 6.3 MB (3.7 MB in r28, without the shift arcs)
     - 26.6 MB (15.5 MB in r28)
   * - Netlist, without and with supply pins
     - 2.5 MB, 3.1 MB
     - 4.5 MB, 5.7 MB
   * - SPEF, SS, TT and FF
     - 103.9 MB
     - 289.7 MB
   * - SDC, func and shift
     - 246.2 kB
     - 1.2 MB
   * - Rules-check report
     - 0.9 kB
     - 2.7 kB

Release 1.0
-----------

Release 1.0 is r29's databases with the hand-off above. Both levels pass
the sign-off command and its release bars. The design is not signed off,
because the rules check fails at both levels (``signoff/pending``).

Not run
-------

The flow changes committed after 91bab4a (the trunk repair's neighbour
routing, and the ECO's shift hold pass on the gated registers) are not in
r29. The top's flow reports of r29 still show the old shift figures
(``12_sta.txt``: shift setup +811.1 ps at SS). Equivalence of r29's views
with r28's was not checked beyond the figures above.
