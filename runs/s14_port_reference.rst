Session s14: the port budgets' reference register in the flow's sessions
=======================================================================

Run r27's flow read -15.1 ps of setup at SS on ``scan_in[28]`` into
``u_slice7``, where the sign-off command read +17.3 ps on the same path
(runs/r27_release.rst). The same 32 ps showed on other input paths in the
top's ECO, which could not repair them and ended at -16.1 ps before
routing in its second round.

Cause
-----

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` in the SDC), and the SDC takes that register from the
clock arrivals that the session has when it is read. The flow's sessions
on routed databases read the SDC first and the parasitics after it, so
the register was chosen on a clock tree without wires. The sign-off
command reads the parasitics first. ``reference.tcl`` below loads r27's
routed top at SS both ways:

.. code-block:: text

   SDC_FIRST=1 (the flow up to 4a7b2c8)
   reference hclk,u_ahb_bridge.phase_address[10]_reg/CLK
   reference sclk,u_crossbar.u_lane_0.u_arbiter.mask[0]_reg/CLK
                  424.6  424.6   clock network delay (propagated)
                                 -15.1   slack (VIOLATED)

   SDC_FIRST=0 (parasitics, SDC, parasitics again)
   reference hclk,bridge_wdata[29]_reg/CLK
   reference sclk,u_request3.spare_data[67]_reg/CLK
                  392.2  392.2   clock network delay (propagated)
                                  17.3   slack (MET)

The second pair is the one in the sign-off command's ``effective.sdc``
of r27. A reference register 32.4 ps late makes every input path 32.4 ps
worse for setup and better for hold in the flow than in signoff. That
also fits the hold misses of the s12 preview, which were all on input
paths after routing (runs/s12_top_rebuild.rst).

Fix
---

``top_sta.tcl`` (the flow's final timing), ``top_eco.tcl`` (every pass
that reads parasitics) and the slice's ``eco.tcl`` read the SPEF, then
the SDC, then the SPEF again. The second read is needed because OpenSTA
keeps the first copy reduced with the SDC's output loads. The hand-off's
view writer already read them in this order.

Before and after
----------------

The final timing of r27's routed top, ``top_sta.tcl`` with the fix (one
corner and mode per session), against the sign-off command on the same
database:

.. list-table::
   :header-rows: 1

   * - Func, r27's top
     - Flow up to 4a7b2c8
     - Flow with the fix
     - Sign-off command
   * - Setup SS
     - -15.1
     - +17.3
     - +17.3
   * - Setup TT
     - +147.9
     - +131.2
     - +131.2
   * - Setup FF
     - +203.9
     - +198.7
     - +198.7
   * - Hold SS / TT / FF
     - +29.6 / +13.0 / +12.3
     - +29.6 / +20.7 / +12.3
     - +29.6 / +20.7 / +12.3

In shift mode the flow's final timing reads the same with and without the
fix (setup +812.1 ps and hold +37.0 ps at SS, hold +15.0 ps at FF), and
still differs from the sign-off command (setup +212.0 ps, hold +29.6 ps
at SS, +12.3 ps at FF). The sign-off command's worst shift paths are the
func ones (the hclk-to-sclk bridge path under its 1 ns maximum delay, and
``u_crossbar.u_lane_4.u_port.spare_valid_reg/SI`` for hold), which the
flow's shift session does not report as worst. The cause was not found
this session.

Trial s14a, the top's ECO with the fix
--------------------------------------

``make top-gds THREADS=8`` at f59b780 with the fix in ``top_eco.tcl`` and
``top_sta.tcl`` only, in a clone whose build folder is a copy of r27's
(every stage up to detailed routing up to date), pinned to 7 cores. The
ECO's own figures before routing, at SS with the port budgets as signoff
takes them:

.. list-table::
   :header-rows: 1

   * - ECO step
     - r27 (SDC first)
     - s14a (fix)
   * - Round 1, before
     - -41.5
     - -41.5
   * - Round 1, after
     - -14.1
     - +19.2
   * - Round 2, before
     - -16.1
     - +11.6
   * - Round 2, after
     - -16.1
     - +19.7

The final timing of s14a, with the fixed ``top_sta.tcl``: func setup
+16.0 / +131.7 / +199.8 ps and hold +30.3 / +21.3 / +10.7 ps at SS / TT /
FF, shift hold +15.1 ps at FF. The ECO has 38,722 logic cells against
r27's 38,267 (+455). So the fix leaves the top's margins where r27's
signoff put them and makes the flow's own figures the ones that signoff
reads.

The sign-off command's timing checks on s14a (``signoff run
signoff/swz_top.toml --only timing``, its own folder) read the same func
figures to 0.1 ps: setup +16.0 / +131.7 / +199.8 ps and hold +30.3 /
+21.3 / +10.7 ps. Port skew fails there as in r27 (79.3 ps at SS,
``u_fill_return.beat_id[0]_reg``), because s14a keeps r27's clock tree.
The other sign-off checks were not run on s14a.

Trial s14c, the slice's ECO with the fix
----------------------------------------

``make slice-gds slice-abstract THREADS=8`` at 4a7b2c8 with the fix in
``eco.tcl`` only, in a clone whose build folder is a copy of run r28's
slice. The ECO made the same 11 cell changes as r28's, and its final
database is byte for byte r28's (``cmp``), so the slice's GDS and views
stayed up to date. The ECO's own fast setup figure moved from +293.0 ps
to +295.4 ps, next to signoff's +295.5 ps; every other figure is equal.

Trial s14b, late port registers off their trim buffer
-----------------------------------------------------

Run r28 missed port skew by 1.0 ps at SS on lane 4's L2 data registers,
whose clock passes a trim buffer of the clock tree stage
(runs/r28_release.rst). The top ECO's first round now measures the port
registers' late clock arrivals at SS and takes out every trim buffer on
the clock path of a port register more than 40 ps after their mean. The
buffer's loads join its input net, and the route pass routes those nets
again (``bypass_late_trims`` in ``top_eco_repairs.tcl``). The second
round then extracts and repairs timing on the new clock.

The trial ran at 4a7b2c8 with this change and the reference fix, in a
clone whose build folder is a copy of r28's, pinned to 7 cores at 8
threads. The ECO's first round took out six trim buffers:

.. code-block:: text

   ECO: trim buffer clock_9_cts_trim_3_124_buffer taken out, 1 loads on clock_9_cts_trim_1_4
   ECO: trim buffer clock_9_cts_trim_1_4_buffer taken out, 2 loads on clknet_leaf_13_sclk
   ECO: trim buffer clock_9_cts_trim_1_3_buffer taken out, 1 loads on clknet_leaf_13_sclk
   ECO: port registers 1977, mean clock arrival at SS 380.6 ps; trim buffers taken out: 6

(the other three were on ``u_miss_arbiter.u_port.main_clock``). Its route
pass then stopped on FLW-0115, because one trim buffer hung below another
and its moved pin no longer existed. The list now keeps only the pins of
cells that remain. The trial went on by hand from that route pass with
the fixed list, through both rounds, the trunk repair (10 nets spliced,
no violation) and the final timing. Its stage stamps are not a ``make``
run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28
     - s14b
   * - Port skew at SS (ps, limit 50)
     - 51.0 (fail)
     - 47.0 (pass)
   * - Setup, func, SS / TT / FF (ps)
     - +17.8 / +144.1 / +195.8
     - +16.0 / +139.5 / +202.2
   * - Hold, func and shift, SS / TT / FF (ps)
     - +33.6 / +22.3 / +13.3
     - +33.9 / +21.4 / +13.7
   * - Setup, shift, SS (ps)
     - +219.7
     - +225.4
   * - Logic cells after the ECO
     - 38,347
     - 38,747

The figures are the sign-off command's timing checks (``signoff run
signoff/swz_top.toml --only timing``, its own folder), in which slack,
clocks, corners, electrical, parasitics, constrained, exceptions and sdc
pass. The flow's final timing on s14b reads the same func figures. The
other sign-off checks (routing, DRC, LVS, IR and the rest) were not run
on s14b, and no ``make signoff`` has run with the change yet.
