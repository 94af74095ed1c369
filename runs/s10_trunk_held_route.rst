Trunk held through the top's detailed routing (third attempt, trial)
====================================================================

This is the third attempt on the trunk below its layers (the first is in
the record of r19, the second in s9_trunk_hold.rst). It is a trial on a
copy of the global-routed top of run r23 (runs/r23_release.rst), whose
flow scripts are those of the commit that this record lands with, less
comments. It was not adopted, and the flow is unchanged by it.

Cause measured first
--------------------

The rules check (``flow/scripts/check_rules.tcl``) on r23's and r22's
stage databases:

.. list-table:: Trunk segments below M6 beyond a pin's reach, by stage
   :header-rows: 1

   * - Database
     - r22
     - r23
   * - ``10_grt.odb``, after the trunk's own detailed routing
     - 54 (10.6 um)
     - 53 (10.0 um)
   * - ``11_drt.odb``, after the detailed routing stage
     - 181 (104.5 um)
     - 188 (111.0 um)
   * - ``final.odb``, after the ECO (r23: and the trunk repair)
     - 216 (143.1 um)
     - 119 (59.3 um)

Most of the segments come from the detailed routing stage, which routes
the trunk nets again with every other net. The trunk's own routing
(``route_trunk_in_detail``, three iterations) left 3,465 violations on
r23's top. 3,247 of them are against the window boxes alone, which go once
it is done. The other 218 name 107 trunk nets, and 97 of them also name
VDD or VSS: M5 spacing (49) and shorts (32) to the supply straps, and V5
and V6 cut spacing (13 and 11). The detailed routing stage clears them by
routing those nets again, and then the router does not keep to the
trunk's windows.

Change tried
------------

``runs/s10_held_route/held_route.tcl``, in a session read from r23's
``10_grt.def`` (the router crashed on special nets in a session read from
the database, run r19):

- the 452 trunk nets whose own routing no violation names are held: their
  wires become special wires, as the trunk repair holds other nets;
- the other 106 trunk nets (named by a violation, or without wire) lose
  their wires;
- global routing runs again with the flow's layer adjustments, the
  reserved M7 tracks set aside while it plans, as in the flow's stage;
- detailed routing with 16 iterations, then ``runs/s10_held_route/run.sh``
  splices the routing of the 39,641 routed nets into ``10_grt.def``, reads
  it back (instances, nets, ports and connections equal: 48,240, 40,382,
  1,801 and 213,242), and runs the rules check and the router's design-rule
  check (``drt::check_drc``) over the die.

A first try kept the wires of the 106 nets. The router then stopped
improving at 231 violations from its seventh iteration, and 212 of the 235
in its report had the same boxes as the trunk's own report: it did not
route those nets again in that session. The trial below removes their
wires.

Result
------

.. list-table:: r23's top after detailed routing
   :header-rows: 1

   * - Figure
     - flow's stage (``11_drt.odb``)
     - trial, trunk held
   * - router violations at the end
     - 0 (iteration 6)
     - 1 short on M6 between a crossbar leaf net and ``u_slice5``, from
       iteration 7 to 16
   * - trunk segments below M6 beyond a pin's reach
     - 188 (111.0 um)
     - 177 (320.3 um)
   * - ``drt::check_drc`` markers over the die
     - 108
     - 775 (426 end-of-line keep-out, 186 corner spacing, 107 end-of-line
       spacing, 49 spacing, 6 minimum width, 1 short)
   * - router time, 8 threads
     - 16.8 minutes (on 7 cores)
     - 20.3 minutes (on 8 cores)

The segments barely fell, and got longer: of the 20 that the check lists,
17 lie on three nets routed afresh (``clknet_1_0_1_sclk`` runs 3.7 um down
M5). The nets whose trunk routing met the supply grid are the ones that
leave their layers, whether the detailed routing stage or the trial
routes them. Holding the others also cost 667 design-rule markers, since
the router checks fewer rules against special wires (s9_trunk_hold.rst).

A follow-up measurement asked whether more iterations of the trunk's own
routing clear the violations that leave nets to the router. The top's
global routing stage was run again from r23's ``9_cts.odb`` with
``trunk_route_iterations`` at 20 in place of 3 (in a trial checkout, the one value changed in
``flow/config/top_route.tcl``; the stage's other steps as in r23, no
overflow):

.. list-table:: The trunk's own routing on r23's top
   :header-rows: 1

   * - Figure
     - 3 iterations (r23)
     - 20 iterations (trial)
   * - violations in its report
     - 3,465
     - 2,221
   * - not against the window boxes alone
     - 218
     - 123
   * - of them naming VDD or VSS
     - 97
     - 75
   * - trunk nets named
     - 107
     - 71
   * - trunk segments below M6 in ``10_grt.odb``
     - 53 (10.0 um)
     - 38 (9.3 um)
   * - time, 8 threads
     - 6.3 minutes
     - 18.0 minutes

More iterations clear a third of the trunk's violations, but most of those
against the supply grid stay. The detailed routing stage was not run on
the trial's database.

Not adopted. The nets that the second attempt had to leave on their old
routing met the M5 straps and the M6 to M7 via arrays beside the trunk
columns, and here the nets that leave their layers are those whose own
routing met the supply grid. The next change to try is to give the drops room in the grid or
the placement before the trunk is first routed; it has not been tried.
The class stays in ``signoff/pending`` (keys ``top-rules`` and
``slice-rules``).
