Run r28: make signoff from an empty build folder at 4a7b2c8
==========================================================

``make signoff THREADS=8`` in a fresh clone of 4a7b2c8 with ``build``
pointing at a new, empty folder, started at 21:36 on 26 December and
pinned to 8 cores (7 to 14). The clone was not edited while it ran, and
the run ended at 01:52 on 27 December (4 h 16 min). Against r27 it
carries the clock tree stage's feed of late port-register far buffers
from higher in their tree (e14bc33, e86c401) and the hand-off's supply-pin
fix (996717d).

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
     - 1,685
   * - slice_signoff
     - pass, SIGNOFF PASS (28 passed)
     - 536
   * - slice_rules
     - FAIL: 4 trunk segments (2.706 um) below M5
     - 9
   * - top_flow
     - pass
     - 9,355
   * - top_signoff
     - FAIL: **clocks** (port skew at SS); 29 passed
     - 2,325
   * - top_rules
     - FAIL: 28 trunk segments (22.147 um) below M6; padding 0, tracks 0
     - 78
   * - handoff
     - pass: every view built and read back
     - 2,634
   * - handoff_cases
     - pass
     - 42
   * - gates
     - pass
     - 390
   * - targets
     - pass
     - 1,764
   * - targets_cases
     - pass
     - 225
   * - rules_cases
     - pass
     - 82
   * - proofs
     - pass
     - 108

The summary reads ``release: 10 steps passed, 3 failed``.

Figures
-------

From ``build/signoff/NAME/report.json`` of each level (sign-off command
1.6d):

.. list-table::
   :header-rows: 1

   * - Figure
     - swz_slice
     - swz_top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks)
   * - Setup, func, SS / TT / FF (ps)
     - +6.7 / +239.0 / +295.5
     - +17.8 / +144.1 / +195.8
   * - Setup, shift, SS (ps)
     - +4,934.8
     - +219.7
   * - Hold, func and shift, SS / TT / FF (ps)
     - +25.5 / +13.7 / +2.9
     - +33.6 / +22.3 / +13.3
   * - Port skew (ps, limit 50)
     - 12.1
     - **51.0** at SS; passes at TT and FF
   * - Clock-pin slew (ps)
     - 28.9
     - 44.5
   * - Static IR drop
     - 0.95% (6.6 mV)
     - 1.78% (12.4 mV)
   * - Placed cells (signoff)
     - 21,771
     - 38,462
   * - Die area (um2)
     - 8,251.1
     - 114,171.2

Our own checks (runs/excerpts/swz_r28_own_checks.txt): flat timing
passes at SS and FF in both modes (setup +9.7 ps at SS, hold +3.9 ps at
FF; across slice pins setup +27.3 ps at SS and hold +15.7 ps at FF), the
boundary check passes on all 3,293 endpoints, clock insertion passes at
every corner in both modes, and the size check counts 23,039 instances
per slice (+0.2% from the plan), 47,966 at the top (+5.2%) and 232,278
in all (+1.0%). The hand-off built and read back every view of both
levels.

The release bars were run on the same databases, each in its own
folder, while the run went on (``signoff run signoff/NAME.toml --release
--out build/signoff/NAME_release``): the slice gives ``SIGNOFF PASS
swz_slice: 29 passed``, and the top ``SIGNOFF FAIL swz_top (not signed
off): 30 passed; failed: clocks``.

Port skew
---------

The far-buffer feed took port skew from 78.7 ps (r27) to 51.0 ps at SS,
and TT and FF now pass. The eight port registers over the limit are all
lane 4's L2 data registers:

.. code-block:: text

   fail port_skew/func/SS/sclk: 0.050965 ns (at most 0.05), l24_data[18]_reg/CLK at 0.4232, mean 0.3722; 8 of 1855 port registers over

The whole group of ``l24_data[*]_reg`` lies between 0.4207 and 0.4232 ns
in the sign-off command's clock arrivals. Their clock comes from
``clkbuf_leaf_13_sclk`` through a trim buffer of the clock tree stage
(``clock_9_cts_trim_1_4_buffer``) and lane 4's port clock gate. The trim
buffer was placed to delay the leaf towards the mean on placement
parasitics. After routing, the wire from ``delaybuf_7_sclk`` to
``clkbuf_leaf_13_sclk`` (45.7 fF) already makes the leaf late, and the
trim buffer adds 31.6 ps on top (capture clock path at SS,
``r28_release/clock_path.tcl``):

.. code-block:: text

     2   45.7   35.1   17.9 1201.3 ^ delaybuf_7_sclk/Y (BUFx12f_ASAP7_75t_SL)
     3   13.4   34.4  100.2 1301.6 ^ clkbuf_leaf_13_sclk/Y (BUFx8_ASAP7_75t_SL)
     2    5.0   21.8   31.6 1333.2 ^ clock_9_cts_trim_1_4_buffer/Y (BUFx4_ASAP7_75t_SL)
     1    2.2   13.2   18.0 1351.2 ^ u_crossbar.u_lane_4.u_port.u_main_gate.u_icg/GCLK (ICGx3_ASAP7_75t_SL)

The fix tried this session is in runs/s14_port_reference.rst (trial
s14b).

Rules check
-----------

As in ``signoff/pending``: 28 trunk segments (22.1 um) at the top after
the ECO's trunk repair, which ended with 8 nets spliced and no violation
(``12_trunk.txt``), and 4 in the slice.

Not run
-------

No release was declared, because the top does not pass. The slice's
release bars pass on r28's slice, which is the same as r23's to r27's in
every figure.
