Slice view pair in the flow, the boundary check and the hand-off (s11)
======================================================================

This record takes the trial of s10_boundary_pair.rst into the flow. It was
run on run r23's databases (runs/r23_release.rst) with the scripts of the
commit that this record lands with. Run r25, a full build started at
776e22e, has the slice's pair and the boundary check's changes, and not
the hand-off's, which came after it.

Changes
-------

- ``make slice-view-pair`` (``flow/scripts/view_pair.sh``): after the
  slice's own views, ``abstract.tcl`` writes at SS, TT and FF one view with
  the early and one with the late clock-to-output arcs
  (``swz_slice_CORNER_early.lib``, ``swz_slice_CORNER_late.lib``), each in a
  session of its own, on the SPEF that the corner's own view was written
  on. The top's flow and the sign-off command still read the single view
  of each corner. ``make signoff`` builds the pair in its first step.
- ``make check-boundary``: the view session reads the late half with
  ``read_liberty -max`` and the early half with ``read_liberty -min``. It
  writes the registers that the port budgets count from
  (``at_mean_arrival``), and the flat session counts from the same ones,
  so the two sessions no longer time the scan ports against different
  registers. The flat session fails if it cannot find a register, or if the
  SDC takes any other (new case ``make check-boundary-reference-case``,
  part of ``check-targets-cases``).
- Hand-off: ``make handoff`` writes the same pair for each level, mode and
  corner (``LEVEL_MODE_CORNER_early.lib`` and ``_late.lib``), the top's
  halves over the slice's half of the same side. The half on the corner's
  own side must equal the corner's model but for the library's name. A new
  read-back times the SS pair in the wrapper and compares output hold too.
  The top's reference figures and netlist read-backs read the slice's SS
  pair. ``make handoff-cases`` has two new bad copies, and ``make signoff``
  now runs it after ``make handoff``.

Slice views
-----------

``view_pair.sh`` with the stage's environment, four threads on four cores:
1 min 41 s for the six sessions. Each half on the corner's own side (late
at SS and TT, early at FF) equals r23's view of that corner but for the
first line, the library's name.

Boundary check
--------------

``make check-boundary`` with its inputs pointed at r23's layouts and
parasitics and the pair above, four threads: 6 min 36 s.

.. list-table:: Endpoints across slice pins, views against flat, tolerance 10 ps
   :header-rows: 1

   * - Corner and mode
     - Setup, worst difference
     - Hold, worst difference
     - Over 10 ps (r23's check)
   * - SS func
     - +6.2 ps at ``u_crossbar.u_x1_4.entry0[70]_reg/D``
     - +5.7 ps at ``u_slice4/fill_valid``
     - 0 (64 setup, 1,343 hold)
   * - SS shift
     - +6.2 ps, same endpoint
     - +5.7 ps, same endpoint
     - 0 (64 setup, 1,343 hold)
   * - FF func
     - +4.9 ps at ``u_crossbar.u_x1_4.entry0[68]_reg/D``
     - -4.1 ps at ``req6_ready_reg/D``
     - 0 (324 setup, 64 hold)
   * - FF shift
     - +4.9 ps, same endpoint
     - -4.1 ps, same endpoint
     - 0 (325 setup, 64 hold)

Each session compared 3,293 endpoints. The reference registers that the
view session took, and the flat session with it, were
``u_miss_arbiter.hold_valid[0]_reg/CLK`` for sclk and
``bridge_wdata[19]_reg/CLK`` for hclk.

Bad inputs, both rejected as they must be:

- ``check-boundary-case``: the late SS half with ``flt_valid``'s arc 141 ps
  early. ``FAIL: SS func setup: 37 endpoints differ by more than 10.0 ps,
  worst +153.9 ps at u_registers.u_fault_queue.record_valid_reg/D``.
- ``check-boundary-reference-case``: a list of reference registers that
  the top does not have. ``FAIL: SDC flow/sdc/swz_top_func.sdc: ...
  reference register pin u_miss_arbiter.no_such_reg/CLK of clock sclk
  matches 0 pins``.

Hand-off
--------

``make`` of the twelve pair stages, then the read-backs and
``make handoff-cases``, with ``HANDOFF_NO_DEPS=1`` on copies of r23's final
databases and hand-off folder, two threads on one core. Every half on the
corner's own side equals its model but for the library's name (12 of 12).

.. list-table:: Read-back at SS, output hold
   :header-rows: 1

   * - Level and mode
     - Single model, largest difference (not compared)
     - Pair, largest difference of any figure (all compared, 1 ps)
   * - swz_slice func
     - +55.4 ps (hold to ``req``)
     - 0.99 ps (setup to ``req``); output hold at most 0.87 ps
   * - swz_slice shift
     - +66.8 ps (hold to ``flt``)
     - 0.99 ps; output hold at most 0.87 ps
   * - swz_top func
     - +20.8 ps (hold to ``req``)
     - 0.78 ps (setup to ``req``); output hold at most 0.43 ps
   * - swz_top shift
     - +20.8 ps (hold to ``req``)
     - 0.78 ps; output hold at most 0.43 ps

The first pair read-back of the top in shift mode failed: hold to ``scan``
read 487.54 ps on the pair against a reference of 502.18 ps. The reference
timed the slices on their single SS model, whose late arcs make hold at the
top's scan outputs 14.6 ps optimistic. With the reference and the top's
netlist read-backs on the slice's SS pair, the reference reads 487.74 ps
and every read-back of both levels passes. ``make handoff-cases`` rejected
all six bad copies, the two new ones with::

    FAIL: .../swz_slice_func_ss_late.lib differs from .../swz_slice_func_ss.lib in 560 lines after the first
    Error: handoff_readback.tcl, 217 5 read-back figures of the pair views of swz_slice (func) are off

What this does not change
-------------------------

- The sign-off command times the top on one Liberty view per corner for the
  slice (``signoff/pending``, row ``boundary-views``, reason 'tool:'). Its
  help of version 1.6d still lists one ``lib`` per role or corner under
  ``[[macro]]`` and says that flat timing is not judged.
- The top's own flow and its views for CI read the single views.
- The TT halves are written and compared with their models, and no check
  times them against flat timing.
