Run r36's release run: sign-off, release bars, hand-off and target checks on one layout
=======================================================================================

Run r36 (runs/s21_feature_length.rst) laid out both levels with
``make signoff THREADS=8`` from an empty build folder at 70c4e03, the
first layout of the top with the mended grid stage. The session that
started it ended before the sign-off command, the hand-off and the target
checks had ended on its top. Its build folder survived, so session s22
ran the release run again in it, on the same layout: each flow stage's
inputs hash to its stamp, so no stage ran again, and every check ran on
r36's databases and GDS.

Runs in the build folder
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Outcome
   * - ``make signoff THREADS=8`` (first try in session s22)
     - 0013880
     - stopped by hand after 20 minutes: its hand-off failed in 11 s
       ("build/swz_top/reports/rules_check.txt has no verdict line"), and
       its rules cases would have stopped at FLW-0148 as in session s21
   * - ``signoff run signoff/swz_slice.toml --release --out
       build/signoff/swz_slice_release_r36``
     - 0013880 (the slice's configuration and runs/signoff.csv rows are
       those of cb4fc3b)
     - SIGNOFF PASS, 29 checks; ``record`` 31 of 31 items
   * - ``make signoff THREADS=8``, the release run
     - cb4fc3b
     - 14 of 15 steps pass; ``top_rules`` fails (6 trunk segments)
   * - ``signoff run signoff/swz_top.toml --release --out
       build/signoff/swz_top_release_r36``
     - 4b34588 (runs/signoff.csv with the top's r36 figures)
     - SIGNOFF PASS, 31 checks; ``record`` 32 of 32 items

Excerpts: ``runs/r36_release/excerpts.sh BUILD RELEASE_LOG`` wrote
runs/excerpts/swz_r36_release.txt (the release run's output),
swz_slice_r36_signoff.txt and swz_top_r36_signoff.txt (the summary of
each ``--record`` run and the items of its slack, clocks, ir, electrical,
routing, drc, lvs, goals and levels checks), swz_slice_r36_release_bars.txt
and swz_top_r36_release_bars.txt, swz_r36_targets.txt and
swz_r36_own_checks.txt.

Two faults of the release run
-----------------------------

**The hand-off read the rules report while it was being written.** The
release run ran ``make top-rules`` and ``make handoff`` in two chains side
by side. ``make top-rules`` writes build/swz_top/reports/rules_check.txt
through ``tee``, and the hand-off's ``rules`` stage copies that report. In
r36's first release run the hand-off spent 50 minutes on its views before
it reached the copy; in the second every hand-off stage was up to date, so
it reached the copy 11 s in, read a report without its verdict line, and
failed. The release run now runs ``make top-rules`` before it starts the
three chains (cb4fc3b). The slice's rules check already ended before the
chains.

**The trunk layer case stopped before it had a bad input.** The case
(``tests/cases/trunk_layers_low``) takes ten neighbouring trunk nets of the
routed slice, moves their routing guides two layers down and routes them
again. It stopped with FLW-0148 when any of the ten kept its layers. On
r36's slice, at four threads, ``u_address_generator.s2_clock`` did, and the
other nine went below. The case now names such a net, leaves it out of its
list, and stops (FLW-0150) only if all ten keep their layers. Its later
checks stand as they were: the rules check must fail on the low database,
must still fail after the ECO's trunk repair, and must give the good
database's trunk count after stage ``12_trunk_layers``. On r36's slice,
alone in a scratch folder and then inside the release run, both at four
threads:

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk segments below M5 (rules check)
   * - r36's slice
     - 0 (pass)
   * - nine nets routed along lowered guides
     - 323 (fail)
   * - after the ECO's trunk repair (9 nets spliced after pass 1.1)
     - 5 (fail)
   * - after stage ``12_trunk_layers`` (9 nets spliced in pass 1)
     - 0 (pass)

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - swz_slice
     - swz_top
   * - sign-off command, ``--record``
     - SIGNOFF PASS, 28 checks (441 s)
     - SIGNOFF PASS, 30 checks (3,020 s)
   * - release bars
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks
   * - setup, func, SS / TT / FF (ps)
     - +10.0 / +261.2 / +302.1
     - +11.7 / +144.8 / +209.2
   * - hold, SS / TT / FF (ps)
     - +28.5 / +16.3 / +10.0
     - +36.2 / +19.7 / +8.0
   * - setup, shift, SS (ps)
     - +4,936.5
     - +244.2
   * - port skew at SS; clock-pin slew at TT
     - 15.9 ps; 28.5 ps
     - sclk 34.8 ps, hclk 46.0 ps; 34.4 ps
   * - IR drop
     - 0.95%
     - 1.81% VDD, 1.62% VSS
   * - drc, lvs, routing
     - deck clean on 36 of 90 windows, no open or short, 0 violations
     - deck clean on 240 of 1,196 windows, no open or short, 0 violations
   * - rules check
     - pass (trunk 0)
     - **fail**: 6 trunk segments, 7.380 um
   * - feature length (M8, M9)
     - pass
     - pass, no edge under 40 nm
   * - flat timing (``make check-flat-timing``)
     -
     - pass: setup +11.7 ps at SS, hold +8.0 ps at FF; across slice pins
       setup +27.4 ps at SS and hold +15.1 ps at FF
   * - boundary check
     -
     - pass: 3,293 endpoints within 9.0 ps at SS and FF
   * - clock insertion and clock-path slew
     - pass: 175.3 to 228.6 ps at SS
     - pass: 343.9 to 467.7 ps at SS, slice trunks 192.9 to 220.9 ps
   * - instances
     - 23,154
     - 47,587; 232,819 in all
   * - hit latency
     - 12 cycles
     - 12 cycles
   * - gates
     - 4 chains shift, reset outputs known
     - 40 chains shift, reset outputs known
   * - hand-off and its cases
     - pass
     - pass; 102 files in the manifest
   * - rules cases, target cases, mutant proofs
     - pass
     - pass

The layout is r36's: the top's flow figures (runs/excerpts/swz_top_r36_flow.txt)
equal the sign-off command's to the tenth of a picosecond at every corner,
and stage ``12_hold`` swapped no cell.

The top's trunk segments
------------------------

The six segments lie on the four nets in ``kept.txt`` of stage
``12_trunk_layers`` (build/swz_top/trunk_layers): nets that the stage kept
on their routing from the ECO after its first pass, which no later pass
routes again.

- ``clknet_0_u_request6.main_clock`` (two M4 segments, 1.07 and 1.25 um) and
  ``clknet_0_u_request7.spare_clock`` (two M4 segments, 0.78 and 1.36 um).
  Two sinks of each, level-3 clock buffers, sit in the row at y = 248.67 to
  248.94 um either side of an M5 supply strap pair (x = 284.52 to 284.83 um
  and 392.52 to 392.83 um). The pass routed them twice, in round 1 with all
  16 low nets and in round 2 in one group, and both routings left the same
  router violations there: a short with VSS, spacing to VDD and a V4 cut
  spacing fault at x = 284.6 um, and a short with signal net32872 on M5 at
  x = 393.1 um. With no clean routing, the stage kept the old one, which
  runs along the row on M4 under the straps.
- ``delaynet_23_sclk`` (one M5 segment, 2.52 um) and
  ``clknet_0_u_crossbar.u_x1_4.entry1_clock`` (one M5 segment, 0.41 um).
  Both routed without violation in their rounds, but the design-rule check
  after the splice named them (end-of-line spacing on M5 at the clock pin of
  ``u_miss_arbiter.g_hold[7].u_gate.u_icg``; end-of-line keep-out on M3 at
  the input of ``clknet_3_5_0_u_crossbar.u_x1_4.entry1_clock_far0_buffer``),
  so the stage sent them back.

Pass 2 routed the other 12 nets again, spliced them and passed its check
after routing two signal neighbours again. Six attempts have been made at
this target (runs/r19_trunk_rules.rst to runs/r35_trunk_rounds.rst); r36's
figure is the best of them, so it stays listed in ``signoff/pending`` with
this cause, and the hand-off and release go on from r36. A seventh attempt
was not made: the two kept nets with violations need their sinks moved off
the strap pair, which reruns the top from its clock tree, and the two sent
back need the stage to route kept nets again; each means a new top layout
(about 4 h 20 min to GDS in r36) and a new release run.

The sign-off command's 'tool:' rows
-----------------------------------

Both were tried again with version 1.6d. ``boundary-views``: its help
still takes one ``lib`` per corner under ``[[macro]]`` and lists flat timing
as not judged. ``drc-feature-length``: its help still runs the deck of a die
over 36 windows of 10 um on 36 of them or a fifth; on r36's top, which our
check finds free of short M8 and M9 edges, its drc passes. Both rows stay.
