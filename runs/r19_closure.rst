Closure pass r19: both levels from an empty build folder
========================================================

Run r19 rebuilt both levels from RTL in a new, empty build folder, with the
fixes of this pass for the slice view (F1), the top's timing report and ECO
(F3), slew (F4) and the trunk routing (F5), and the slice's port-gate flop.
The slice is signed off. The top is not: it misses setup at SS on the
crossbar's transit and on a request port's clock gate.

How the run went
----------------

The run was ``make signoff THREADS=4`` in a clone of the repository at
d1939ea, with ``build`` pointing at an empty folder. The clone was brought
forward (``git pull``) while the run went on, each time before the stages
that the new commits touch had started, so every stage ran the scripts of
the commit named here.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit of its scripts
     - What happened
   * - slice, synthesis to routing
     - d1939ea (to 10_grt), a664c46 (10_grt on)
     - The first slice pass (d1939ea, 56a21bc) was signed off as FAIL on
       4 slew pins (up to 345 ps at SS) and the record. ``make
       slice-rules`` then found 10_grt's scripts changed by a664c46 and
       routed the slice again from global routing.
   * - slice ECO, views, GDS
     - c680282
     - The ECO sized one driver up for slew (OAI21x1 to SLVT), 11 cells
       and 24 nets in all, and 0 routing violations.
   * - slice sign-off
     - c680282
     - ``signoff run signoff/swz_slice.toml --record -j 4``: SIGNOFF PASS,
       started by hand beside the top's flow.
   * - top, synthesis to detailed routing
     - c680282 and d6a6a9d, the same files for these stages
     - as in the flow, at eight threads
   * - top ECO, first version
     - d6a6a9d
     - Hold passes at FF alone, then setup sizing at SS alone; read
       +3.8 ps before routing and -86.6 ps after it (see the hold record).
       Kept in a side folder, then replaced.
   * - top ECO, second version, timing report, GDS, picture
     - e5ea95d
     - Two sessions with SS and FF loaded, as in r18, plus the slew sizing
       and a 10 ps hold margin;
       started by hand with the stage commands that ``make top-gds``
       prints, so that the slice's ECO stage, whose script had moved into
       ``eco_slew.tcl`` meanwhile, was not run again.
   * - top sign-off, own checks, hand-off views
     - e5ea95d
     - started by hand with the commands of ``scripts/signoff.sh``

So the stamps of this build folder are not all those of the last commit: a
``make`` at the last commit runs the slice's ECO again (its script moved
into a file of its own in d6a6a9d, with the same steps) and everything
after it. A clean rebuild by one ``make signoff`` from the last commit was
not run this session.

Slice (SIGNOFF PASS)
--------------------

.. list-table:: ``signoff run signoff/swz_slice.toml --record -j 4``
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, func (ps)
     - +6.7
     - +239.0
     - +302.2
   * - hold WNS, func and shift (ps)
     - +25.6
     - +13.9
     - +3.1
   * - setup WNS, shift (ps)
     - +4,936
     - +5,104
     - +5,198
   * - slew pins over 320 ps
     - 0 (worst 277.8 ps)
     - 0
     - 0

IR drop 0.95% VDD (6.65 mV) and 0.91% VSS against the slice's 1.0% share;
DRC deck clean, 0 router violations, LVS passes; power 37.1 mW; 28 checks
pass. The port-gate flop ``ports_enabled_reg`` now starts the worst output
path (+172.6 ps to ``flt_valid`` at SS, against the budget).

Top
---

Through the stages, at SS in func (flow's reports):

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - clock tree, after repair
     - -7.5
     - -19.4 (FF -31.0)
     - insertion 121.9 to 551.1 ps at SS; six trim rounds
   * - global routing, after repair and second routing
     - -99.6
     - +25.1 (FF 0.0)
     - 1,798 slew buffers with the 40% margin, 2,424 hold buffers; overflow 0
   * - detailed routing
     -
     -
     - 0 violations
   * - ECO, second version, before and after its repairs
     - -75.2, +3.0
     - FF -9.5, +10.0
     - 252 cells sized for setup, 17 drivers for slew, 109 hold buffers
   * - routed after the ECO (flow's report, one corner a session)
     - -68.1 (72 endpoints)
     - +15.8 (TT +10.6, FF +3.2; shift FF -3.4)
     - 0 router violations
   * - signoff
     - -86.4 (135 endpoints, 2.27 ns in all)
     - passes at every corner, both modes
     -

The first ECO version (hold at FF alone) ended at -86.6 ps in the flow's
report with hold +6.0 ps at FF. Both versions lost 70 ps or more between
their own reading and the routed result, against 5 ps in r18; that loss was
not read.

.. list-table:: ``signoff run signoff/swz_top.toml --record -j 8`` on the second ECO
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -86.4 ps at SS, req5_valid into u_request5.u_main_gate's enable;
       setup +22.5 ps TT, +73.4 ps FF; hold passes; fails also on the stale hold row
   * - clocks
     - port-register skew 51.0 ps SS, 54.5 ps TT, 55.6 ps FF (50 ps);
       clock-pin slew 62.5 ps at TT on 2 pins (60 ps)
   * - electrical
     - open (pending): 6 pins over 320 ps at SS, worst 503 ps at
       ``slice_req_data[373]_reg/D``; 5 or 6 at TT and FF; capacitance 0
   * - drc, routing, lvs
     - pass
   * - ir
     - 1.78% VDD (12.4 mV), 1.70% VSS against 2.0%
   * - levels
     - passes, now that the slice passes

Own checks on the same top (``make -k check-targets`` on the flow's netlist
and extraction, ``make gates``, ``make top-rules``, ``make handoff``):

- sizes: slice 23,039, top 48,125 (38,621 cells, 9,504 taps), 232,437 in
  all, +1.1% from the plan; SLVT 3.2% and 7.7%; pass.
- clock insertion and clock-path slew: pass at SS, TT and FF in both modes
  (top sinks 399.2 to 551.3 ps at SS).
- flat timing: setup -68.1 ps at SS in func on the crossbar into lane 6
  (72 endpoints), -26.1 ps across slice pins (scan_in[28] into u_slice7);
  hold -2.9 ps at FF (19 endpoints, req6_data into u_request6); the
  flt_valid path of r18 is gone.
- boundary: setup out of the slices agrees within 10 ps; setup into the
  slices differs by up to 89.2 ps at SS and hold by up to 67.6 ps; fails.
- gates: every chain shifts and the control outputs are known after reset
  at both levels; pass.
- rules: slice 9 trunk segments (3.2 um) below M5, top 541 below M6;
  padding and reserved tracks 0 at both; fails.
- hand-off views: built and read back at both levels; pass.

Verdicts: ``swz_slice`` SIGNOFF PASS (28 checks pass). ``swz_top`` SIGNOFF
FAIL: 27 checks pass; failed slack (setup at SS, and the hold row of
``signoff/pending`` under which nothing fails any more) and clocks (port
skew, clock-pin slew); open electrical (slew). After this run the hold row
is taken out and clocks gets rows of its own, so that the next run can be
OPEN; the design is not signed off either way.
