Slice views against flat timing: a view pair per corner (third attempt, trial)
==============================================================================

This is the third attempt on the boundary check (the first is in
r19_boundary_view.rst, the second in s9_boundary_views.rst). It is a trial
on run r23's databases and views (runs/r23_release.rst), in functional
mode at SS and FF. The flow and the check are unchanged by it.

Cause
-----

r23's check failed at SS hold on 1,343 endpoints (worst +64.5 ps) and at
FF setup on 324 (worst +45.3 ps), every one optimistic on the views. Both
sessions name the same slice pin for 1,664 of the 1,667 endpoints:

.. list-table:: Failing endpoints by the slice pin their path leaves by
   :header-rows: 1

   * - Slice pin
     - SS hold (worst)
     - FF setup (worst)
   * - ``flt_valid``
     - 4 (+64.5)
     - 37 (+45.3)
   * - ``req_ready``
     - 40 (+64.1)
     - 40 (+39.3)
   * - ``out_valid``
     - 48 (+58.4)
     - 48 (+34.6)
   * - ``miss_valid``
     - 24 (+20.3)
     - 24 (+14.8)
   * - ``out_data[*]``
     - 968 (+12.4)
     - 133 (+12.8)
   * - ``miss_vpn[*]``, ``flt_vpn[*]``, ``miss_mshr[*]``, ``flt_error``
     - 227 (+11.7)
     - 10 (+11.0)
   * - scan pins
     - 32 (+21.5)
     - 32 (+21.4)

The four port gates are NOR gates fed by the port's own register and by
``ports_enabled_reg``, whose output drives five loads (8.3 to 8.9 fF, an
edge of 91 to 111 ps at SS). It is always the late path and the port's
register the early one. On ``u_slice5/flt_valid`` at SS, flat timing::

    early  353.29 ^ u_slice5/fault_valid_reg/CLK   412.71 ^ .../QN   497.77 v u_slice5/output3461/Y
    late   407.12 ^ u_slice5/ports_enabled_reg/CLK 511.67 v .../QN    635.48 ^ output3461/Y

Late minus early is 107.7 ps, 73.3 ps of it without the derate (latency
7.9, clock to output 37.0, the gates 28.4). The SS view holds only the late
arc and the FF view only the early one, so hold at SS and setup at FF read
optimistic. On a pin with one register, such as ``out_data[0]``, the early
and late arrivals still differ by 15 ps at SS without the derate, since the
kit gives each pin a smaller early and a larger late capacitance. The
clock at the slice's pin agrees with flat timing within 1 ps in the view
session, and both registers hang off the same leaf buffer, so neither the
latency that the view assumes nor the derate is the cause.

So no view with one arc per output and corner can meet a 10 ps tolerance
on both sides, and no RTL change can either. A copy of
``ports_enabled_reg`` beside each port gate was tried on the netlist with
ideal wires (an estimate, not a build): it roughly halves the spread on
``flt_valid``, ``req_ready`` and ``out_valid`` (63.6 to 84.6 ps down to 22.4
to 35.1 ps at SS), but ``miss_valid`` gets worse (19.1 and 23.8 to 66.6 and
77.9 ps), because its own register is the slow one, and ``out_data`` keeps
its 15 ps.

Change tried
------------

``runs/s10_boundary_pair/write_view.tcl`` wrote the slice's view at SS and
at FF twice, once with the late and once with the early clock-to-output
arcs (``view_output_arrival`` in ``flow/scripts/timing_view.tcl``), each in
a session of its own with the same steps as ``flow/scripts/abstract.tcl``.
The late SS view and the early FF view equal r23's ``swz_slice_ss.lib`` and
``swz_slice_ff.lib`` line for line, apart from the library name and date.
The check's view session was run again with the late view read by
``read_liberty -max`` and the early one by ``read_liberty -min``
(``runs/s10_boundary_pair/view_design.diff``, run by
``runs/s10_boundary_pair/run.sh``), and its slacks were compared with r23's
flat slacks by the check's ``boundary_compare.tcl`` at 10 ps.

Result
------

.. list-table:: Endpoints over 10 ps, r23, func
   :header-rows: 1

   * - Corner, check
     - r23's views (worst)
     - pair (worst)
     - pair, range on the 3,229 endpoints off the scan ports
   * - SS setup
     - 64 (+20.3 at ``scan_out[30]``)
     - 64 (+20.3 at ``scan_out[30]``)
     - -3.2 to +6.2 ps
   * - SS hold
     - 1,343 (+64.5)
     - 64 (-21.5 at ``scan_out[18]``)
     - -5.0 to +5.7 ps
   * - FF setup
     - 324 (+45.3)
     - 28 (+12.7 at ``scan_out[30]``)
     - -1.6 to +4.9 ps
   * - FF hold
     - 64 (-13.3 at ``scan_out[30]``)
     - 64 (-13.3 at ``scan_out[30]``)
     - -4.1 to +2.9 ps

With the pair, every endpoint off the scan ports agrees within 6.2 ps.
Putting both arcs into one file per corner, as two timing groups per
output, did not work: OpenSTA did not take the smaller arc for hold (SS
hold stayed at +64.5 ps).

The scan ports remain. At SS setup ``scan_out[30]`` reads 52.3 ps on the
views and 32.0 ps flat. The view session takes
``u_miss_arbiter.hold_valid[0]_reg/CLK`` (419.2 ps) as the port budgets'
reference register and the flat session
``u_slice3/u_miss_table.entry_ppn[4][21]_reg/CLK`` (404.4 ps), which the
views hide. That accounts for 14.8 of the 20.3 ps. The registers picked
differ from those in s9_boundary_views.rst, so the pick is not stable
between runs. A fixed reference register for the scan budgets has not been
tried.

What follows
------------

- The sign-off command takes one Liberty view per corner for a hardened
  block (``[[macro]]`` ``lib`` with ``slow``, ``typical`` and ``fast``), and
  its levels help says that it does not judge flat timing. Its top run
  therefore keeps the late arcs at SS and the early ones at FF, and the
  sides that this leaves optimistic stay so there: hold at SS by up to
  64.5 ps and setup at FF by up to 45.3 ps across slice pins. That is
  listed in ``signoff/pending`` as a 'tool:' row (``boundary-views``).
  Flat timing stands in, and it meets both sides: across slice pins the
  hold slack at SS is at least 28.5 ps and the setup slack at FF at least
  198.7 ps in r23 (``make check-flat-timing``, runs/r23_release.rst).
- The pair is for the boundary check and for the chip. Writing it in the
  flow (both arc sets per corner from ``abstract.tcl`` and the hand-off),
  reading it in the check, and giving the scan budgets a fixed reference
  register have not been done; the check stays failing in
  ``signoff/pending`` (``check-boundary``).
- Shift mode and TT were not run with the pair.
