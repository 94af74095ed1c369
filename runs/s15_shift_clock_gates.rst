Session s15: gated registers in shift mode
==========================================

Since run r27 the flow's final timing of the top has read far more shift
slack than the sign-off command: +812.3 ps of setup and +37.3 ps of hold
at SS on r28's routed top, where signoff reads +219.7 ps and +33.6 ps.
Func agreed to 0.1 ps (runs/s14_port_reference.rst), so the cause had to
be in the shift constraints as the flow's sessions take them.

Cause
-----

Signoff's worst shift setup path runs from ``bridge_address[7]_reg`` to
``bridge_rdata[15]_reg``. The flow's session has no clock on that
register in shift mode, and the path is unconstrained. Its clock passes
lane 5's port clock gate, an ``ICGx3_ASAP7_75t_SL``. The kit's Liberty
gives that gate an unconditional CLK to GCLK arc (rise and fall) and two
falling-only arcs under ``when`` conditions. With ``scan_en`` held at 1,
the condition ``ENA + !ENA * SE`` is true, and OpenSTA disables the
unconditional arc in favour of the conditional one, so the gate passes
no rising edge. ``s15_shift_clock_gates/gated_clock.tcl`` on r28's top:

.. code-block:: text

   SDC as read: setup WNS 812.3 ps, hold WNS 37.3 ps
   CLK -> GCLK combinational
     Disabled by constant
     ^ -> ^ 16.95:18.09
   CLK -> GCLK combinational
     Condition: ENA+(!ENA*SE)
     v -> v 17.85:18.93
   bridge_rdata[15]_reg/D (SDFHx1_ASAP7_75t_L)     INF 1106.40     INF (MET)

Every register behind one of the top's 93 clock gates (and the slice's
40) was therefore untimed in the flow's shift sessions. That reaches
further than the final report. The hand-off's shift views are written in
such a session, and r28's had timing arcs on only 58 of the 1,418 top
pins that have arcs in the func view, and on 18 of the slice's 352. The
read-back compared them with reference figures from the same kind of
session, so it passed. The top ECO's shift hold pass has the same blind
spot. Signoff's shift hold equals its func hold at every corner in r28,
so no miss was hidden there.

Fix
---

``flow/scripts/shift_clock_gates.tcl`` (``time_gated_registers_in_shift``)
runs after the SDC wherever scan_en is held at 1. It follows scan_en's
buffer tree, moves the case value from the port to the loads (5,557
flop SE pins and the eight slices' scan_en pins at the top), and puts a
false path on the 93 clock gates' SE pins, whose checks the constant
used to disable. The SDC files, and the hand-off SDC written from them,
are unchanged. It is called by the top's final timing (``top_sta.tcl``),
the hand-off view writer (after the SDC is written), and the hand-off
reference and read-back sessions. The netlist read-back now also fails a
shift view that lacks an arc on any pin that has one in the func view,
and ``make handoff-cases`` holds a bad copy for it.

.. code-block:: text

   scan_en case moved to 0 + 5565 load pins; 93 clock gate SE pins left out of timing
   case moved past the buffer tree: setup WNS 219.7 ps, hold WNS 33.6 ps
   bridge_rdata[15]_reg/D (SDFHx1_ASAP7_75t_L)  959.97  740.31  219.66 (MET)

Before and after
----------------

Hand-off trial s15h: ``make handoff handoff-cases HANDOFF_NO_DEPS=1
THREADS=4`` at e846444 on r28's final databases, into a folder of its
own (the bad case as committed in ebfda56 was run again on its views).

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (flow up to 172a4e0)
     - Trial s15h
     - Signoff on r28
   * - Top shift setup at SS, flow session (ps)
     - +812.3
     - +219.7
     - +219.7
   * - Top shift hold at SS, flow session (ps)
     - +37.3
     - +33.6
     - +33.6
   * - Top shift view, pins with an arc
     - 58 of 1,418
     - 1,418 of 1,418
     -
   * - Slice shift view, pins with an arc
     - 18 of 352
     - 352 of 352
     -
   * - Slice shift reference, setup from scan (ps)
     - none (untimed)
     - +5,283.6
     -
   * - Read-backs, both levels and modes
     - pass
     - pass
     -

The func views and every func reference figure are byte-identical to
r28's. The bad case ``shift_view_without_arcs`` is rejected on the new
check:

.. code-block:: text

   FAIL swz_slice_shift_ss.lib: 352 of the 352 pins with an arc in swz_slice_func_ss.lib have none, first sclk

Not done
--------

The top ECO's passes call the same step since 276bb3d, so that its shift
hold pass sees the gated registers. That changes the routed top, and it
has not run in a full build. Run r29 was built before it, and its own
``12_sta.txt`` still reads shift setup +811.1 ps at SS. The slice's flow
times func only, and signoff reads its shift slack at +4,934.8 ps.
