Run r25's top setup miss at SS: cause (diagnosis)
=================================================

Run r25 (runs/r25_release.rst) built the top with the same flow as r23 and
missed setup at SS in functional mode on one path, where r23 met it. The
sign-off command reads::

    fail setup/func/SS: -0.042542 ns (at least 0), scan_in[12] to u_slice3/scan_in[0]; 1 of 12908 endpoints miss

This record reads both runs' databases, reports and logs, and times copies
in small sessions (scripts in ``s11_r25_top_setup/``). No flow stage was
run again apart from the top's clock tree stage twice, as noted below.

The path
--------

Both final netlists hold the same cells: ``scan_in[12]``, the buffer
``wire2016`` (BUFx24_ASAP7_75t_SL at 31.6, 123.9 um), and net ``net2016``
across the die to ``u_slice3/scan_in[0]``. Only that net's route differs.
Figures at SS in func, one corner a session:

.. list-table::
   :header-rows: 1

   * - Run, database
     - Route of ``net2016`` (um)
     - R, C
     - Slew at the pin (ps)
     - Wire delay (ps)
     - Setup check (ps)
     - Slack (ps)
   * - r23, ``10_grt`` (flow report)
     - guides M3 19, M4 353, M5 17
     -
     - 768.1
     - 254.8
     - 148.1
     - -122.1
   * - r23, ``11_drt``
     - as final
     - 7,374 ohm, 47.6 fF
     - 492.2
     - 163.4
     - 109.8
     - +15.2
   * - r23, final
     - M3 18, M4 352, M5 17
     - 7,374 ohm, 48.6 fF
     - 507.5
     - 168.4
     - 111.9
     - +21.5
   * - r25, ``10_grt`` (flow report)
     - guides M2 92, M3 22, M4 263, M5 15
     -
     - 1,106.4
     - 367.4
     - 195.2
     - -278.0
   * - r25, ``11_drt``
     - as final
     - 8,383 ohm, 50.4 fF
     - 616.1
     - 204.7
     - 127.0
     - -39.7
   * - r25, final
     - M2 90, M3 21, M4 262, M5 14
     - 8,383 ohm, 50.5 fF
     - 618.6
     - 205.5
     - 127.4
     - -36.5

- The ECO touched neither run's net: ``wire2016`` has the same cell and
  place in both runs' ECO cell lists, and ``net2016`` the same resistance in
  each round's SPEF. The ECO report's -116.3 ps before round 1 in r25 is a
  crossbar path; this one was at about -39 ps when the ECO began, and the
  largest buffer was already in place.
- After the clock tree stage both runs had three repeaters on the net
  (``place11508`` to ``place11510``); with them the path read -0.9 ps on a
  placement estimate. The repair in the global routing stage removed them in
  both runs (RSZ-0059, 58 and 54 buffers removed) and sized ``wire2016`` up.
  The same happened on ``scan_in[31]`` to ``u_slice7/scan_in[3]``, routed
  mostly on M6: +111.3 ps in r23 and +80.9 ps in r25.
- The slice's views have no slew limit on their pins (no
  ``max_transition``, no ``default_max_transition``), where the kit's cells
  carry 320 ps. So neither that repair nor the ECO's slew splitting sees a
  slice pin at 618.6 ps, and the setup table at the pin ends at 600 ps.
- With ``set_max_transition 320`` on the design, a session on r25's final
  database lists 159 slew violations, all on slice input pins, the worst at
  ``u_slice3/scan_in[0]`` (618.6 ps) and ``u_slice7/scan_in[3]`` (484.3 ps);
  the other pins listed have at least +189 ps of setup. On a placement estimate with M4's RC, the
  net without repeaters reads -94.5 ps (slew 715 ps), one BUFx6f_SL at
  mid-route +35.9 ps (228 ps), two +64.7 ps (128 ps)
  (``s11_r25_top_setup/split_trial.tcl``).

Why r23 and r25 differ
----------------------

The top's ``1_synth.v`` to ``8_scan_stitch.def`` are equal in both runs and
``8_scan_stitch.odb`` is byte for byte the same; so are the slice's views,
LEF, DEF and netlist. The two clock tree stage logs are the same up to
``optimize_mirroring`` (DPL-0020), which mirrored 15,001 cells in r23 and
15,000 in r25. The stage run twice more on copies of r25's
``8_scan_stitch.odb`` at 7 threads mirrored 15,000 and 14,999
(``s11_r25_top_setup/cts_twice.sh``). So the flow does not repeat itself
from that step on, even with equal inputs and thread counts, and the net's
global route, and then its layers, came out differently.

Hold at FF
----------

The hold miss (-0.9 ps at FF in both modes) is
``u_crossbar.u_lane_3.u_port.spare_data[39]_reg`` through ``hold16631`` to
``u_crossbar.u_lane_2.u_port.in_data[38]_reg/SI``. It reads +10.9 ps on the
ECO's routed database and -0.9 ps after the trunk repair, which moved the
launch clock from 262.1 to 252.8 ps and the capture clock from 300.7 to
303.3 ps (``s11_r25_top_setup/hold_ff.tcl``). Nothing repairs timing after
the trunk repair.

What follows
------------

Not done in this session; each needs a build of the top:

- A 320 ps slew limit on the slice's input pins, written into its views by
  ``abstract.tcl`` (or set in the top's SDC), so that the repairs and the ECO
  see these nets. The top reruns from ``2_floorplan``.
- Keeping repeaters on nets into slice pins in the global routing stage's
  repair. Whether the buffer removal respects a slew limit was not tested.
- A repeatable clock tree stage: ``optimize_mirroring`` left out, or an
  OpenROAD build whose mirroring repeats itself.
- A hold repair after the trunk repair, or a hold margin that covers it.
