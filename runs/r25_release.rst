Run r25: both levels from an empty build folder with the slice's view pair
==========================================================================

Run r25 is ``make signoff THREADS=8`` in a fresh clone with ``build``
pointing at a new, empty folder, started at 04:37 on 26 December at
776e22e, pinned to 7 cores (``taskset``) with 8 threads. It is the first
full build with the slice's view pair (``make slice-view-pair``) and the
boundary check that reads it (runs/s11_view_pair.rst).

At 05:39, with the top in its global routing stage, the driver of
``scripts/signoff.sh`` was stopped and its ``make top-gds`` left to run to
its end (08:21). The clone was then moved to c42826b, whose commits after
776e22e change the hand-off, ``scripts/signoff.sh``, the integration notes
and records, and no input of a flow stage. ``make signoff THREADS=8`` was
started again in the same clone and folder at 08:21: every slice and top
flow stage reported ``up to date`` from its stamp, which is the hash of
the stage's command and inputs. So the flow's stages are those of 776e22e,
and the sign-off runs, our own checks and the hand-off are those of
c42826b.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - slice, RTL to GDS, views and view pair (776e22e)
     - 04:37 to 05:05
     - 23,039 instances; the slice's databases, views, LEF, DEF and
       netlist equal r23's
   * - top, synthesis to clock tree
     - 05:14 to 05:27
     - ``8_scan_stitch.odb`` byte for byte r23's
   * - top, global routing
     - 05:27 to 06:41
     - no overflow
   * - top, detailed routing
     - 06:41 to 07:02
     - 0 router violations
   * - top ECO, two rounds
     - 07:02 to 07:36
     - round 1 stopped once on DRT-1231 and ended with 1,871 violations;
       round 2 ended with 0
   * - top trunk repair, final timing, GDS, picture, IR sources
     - 07:36 to 08:21
     - 32 trunk nets spliced after pass 4.5; final timing below
   * - slice sign-off (``--record``, c42826b)
     - 08:21 to 08:30
     - SIGNOFF PASS, 28 checks
   * - slice rules check
     - 08:31
     - FAIL: 4 trunk segments below M5 (2.7 um), padding 0, reserved
       tracks 0
   * - top sign-off (``--record``)
     - 08:32 to 09:00
     - SIGNOFF FAIL on slack alone (29 checks pass)
   * - top rules check
     - 09:00
     - FAIL: 144 trunk segments below M6 (64.8 um), padding 0, reserved
       tracks 0
   * - hand-off views and read-back, their bad copies, scan shift and
       four-state reset, own targets and their bad cases, rules-check
       cases, mutant proofs
     - 09:01 to 10:09
     - see below; the summary reads ``release: 9 steps passed, 4 failed``
       (the two rules checks, the top's sign-off and ``check-targets``, on
       flat timing)

The top's flow timing after the ECO and the trunk repair
(``flow/scripts/top_sta.sh``, runs/excerpts/swz_top_r25_flow.txt), ps:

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
     - -36.5
     - +77.1
     - +147.6
     - +23.4
     - +8.9
     - -0.9
   * - shift
     - +777.5
     - +839.7
     - +874.7
     - +34.7
     - +21.0
     - +10.8

Verdicts
--------

- ``swz_slice``: SIGNOFF PASS, 28 checks (runs/excerpts/swz_slice_r25_signoff.txt),
  with the figures of r23: setup +6.7 ps at SS, +239.0 at TT, +302.4 at FF;
  hold +25.5, +13.7 and +2.9 ps in both modes; IR 0.95% VDD and 0.91% VSS;
  no pin over slew (worst 277.8 ps at SS); clock-pin slew 28.9 ps at TT.
  With the release bars (``signoff run signoff/swz_slice.toml --release
  --out build/signoff/swz_slice_release``, one core, beside the build): see
  runs/excerpts/swz_r25_release.txt.
- ``swz_top``: SIGNOFF FAIL (runs/excerpts/swz_top_r25_signoff.txt). Two
  items of slack fail::

      fail setup/func/SS: -0.042542 ns (at least 0), scan_in[12] to u_slice3/scan_in[0]; 1 of 12908 endpoints miss
      fail hold/func/FF: -0.000859 ns (at least 0), u_crossbar.u_lane_3.u_port.spare_data[39]_reg/QN to u_crossbar.u_lane_2.u_port.in_data[38]_reg/SI; 1 of 12904 endpoints miss

  and the same hold item in shift mode. Setup +66.2 ps at TT and +137.7 at
  FF; hold +25.0 ps at SS and +8.9 at TT; no open net of 41,165 and no
  router violation; no pin over slew (worst 284.0 ps at SS); clock-pin
  slew 50.4 ps at TT; port-register skew 47.9 ps at SS (limit 50); IR
  1.78% VDD and 1.70% VSS. The top's ``--release`` run was not started,
  since the bars apply where the verdict is PASS.
- The causes (runs/s11_r25_top_setup.rst): the setup path is a 384 um wire
  from one buffer into a slice pin that carries no slew limit (618.6 ps
  at the pin), whose three repeaters the global routing stage's repair
  removed in r23 and r25 alike; in r23 the router put that net on M4 and
  in r25 partly on M2. The two runs part in the clock tree stage's
  ``optimize_mirroring``, which does not repeat itself with equal inputs.
  The hold miss comes from the trunk repair's new routing after the ECO
  (+10.9 ps before it), with no timing repair after it.

Our own checks
--------------

``make -k check-targets THREADS=7`` ran on the run's databases and
sign-off layouts at c42826b beside the hand-off step, with its own output
folder (``CHECKS_BUILD=build/checks_parallel``), so that its results were
in early; ``scripts/signoff.sh`` then ran the same target after the
hand-off with the same results (the boundary check and flat timing lines
agree), and every later step (runs/excerpts/swz_r25_own_checks.txt).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sizes
     - pass: 23,039 and 49,017 instances (233,329 in all, +1.4% on the
       plan; the top +7.5%)
   * - hit latency
     - pass: 12 cycles
   * - clock insertion and clock-path slew
     - pass: 172.5 to 211.6 ps in the slice, 368.4 to 523.8 ps at the
       top, at SS from the pin
   * - flat timing
     - fails: setup -22.1 ps at SS in func (``scan_in[12]`` to a register
       behind ``u_slice3/scan_in[0]``), hold -0.9 ps at FF in both modes
       (the path above); shift at SS passes. Across slice pins, hold is at
       least +25.3 ps at SS and +10.3 ps at FF
   * - slice views against flat timing (``check-boundary``)
     - pass at SS and FF in func and shift: every one of the 3,293
       endpoints within 10 ps, worst +6.8 ps (SS setup), +5.6 ps (SS hold),
       +5.7 ps (FF setup), -4.6 ps (FF hold)
   * - rules check
     - fails at both levels, as above

What was not run or not met
---------------------------

- The top is not signed off: setup at SS and hold at FF miss, as above.
  The flow change that would fix the setup path (a slew limit on the
  slice's input pins, so that the repairs keep repeaters on such nets) and
  a repeatable clock tree stage are not made; both rerun the top.
- The rules check fails at both levels after four attempts at the top
  (the fourth a trial, runs/s11_trunk_drops.rst).
- The top's ``--release`` run was not made.
- The run was stopped once and started again at a later commit, as above.
