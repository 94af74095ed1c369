Session s18: the top's trunk segments below M6 traced
=====================================================

The top's rules check on run r33's layout (r32's routed top with stages
12_slew and 12_bumps) counts 66 trunk segments (121.9 um) below M6. This
record traces them on r32's build folder (every stage database from 9_cts
to 12_bumps was read there) and lists the trials made on r33's
``12_bumps.odb``. No layout was changed: r33 stands, and the rules check
still fails on it.

The rules check with every violation listed (a copy of
``flow/scripts/check_rules.tcl`` with its example limit raised, run outside
the flow, on r33's ``12_slew.odb``; 12_bumps changes only M9 and its vias)
is in ``s18_trunk_layers/r33_rules_all.txt``.

net24038
--------

- ``net24038`` is on the sclk tree. Its driver is ``wire24041``
  (BUFx16f, at (145.7, 108.0) um), a wire repeater that is already in the
  clock tree stage's database (``9_cts.odb``), fed from
  ``delaynet_48_sclk``. Its loads are ``delaybuf_37_sclk/A`` (BUFx12f,
  (159.1, 100.2) um) and ``clkbuf_leaf_18_sclk/A`` (BUFx8, (193.3, 4.3)
  um). It drives no register pin, so it is trunk.
- The global routing stage's guides for it lie on M4 and M5: 198.4 um of
  guide below M6, among them an M5 guide along x = 121 um from y = 4 to
  103 um, beside ``u_slice5``'s left edge (x = 121.392 um), and an M4
  guide along y = 4 um. Ten trunk nets had guides below M6 longer than one
  cell, 674.3 um in all; the others' guides lie on M6 and M7. The clock
  layers were set (``set_routing_layers -clock M6-M7``).
- The global routing stage's trunk route, with M2 to M5 blocked outside the
  pin windows, drew it on M7 (110.7 um) and M6 (117.8 um), with one marker:
  M6 spacing to ``u_slice5``'s edge at (121.3, 92.2) um.
- The detailed routing stage (11_drt) routed it again along its guides:
  92.1 um of M5 at x = 121.3 um, from y = 10.8 to 102.9 um.
- The ECO's trunk repair rerouted it in its third pass with the 40 other
  nets then below M6. Its first check named it beside
  ``clknet_leaf_18_sclk``, itself a trunk net, and the repair sends the
  nets that a marker names beside no signal net back first. In the next
  check its new routing shorted the fault queue's gated clocks
  (``g_entry[14]``, ``[3]``, ``[10]``), which had gone back to their old
  routing, and it went back too. 27 nets kept their new routing.

The rules check at each stage of r32's top: 32 segments (7.2 um) at
10_grt, 95 (149.8 um) at 11_drt, 66 (121.9 um) after the ECO, and 66 after
12_slew and 12_bumps.

The other 65 segments
---------------------

They total 29.8 um on 22 nets (net24038's six short ones among them), none
longer than 1.9 um. Most lie in the
register block's clock-gate cluster of the fault queue (x = 137 to 161 um,
y = 105 to 111 um, in the channel between the slice rows): short runs on
M3, M4 and M5 between pins a few um apart. Read there: M7 holds a VDD and a
VSS line every six tracks across the whole die (``config/power.tcl``) and
every third track is reserved, which leaves one M7 track in three for the
trunk's vertical runs; M6 holds a strap pair every 5.12 um. That this is
why the router drops to M5 for the short vertical runs is our reading, not
shown by a trial. Why r29 had 24 segments and r32 66 was not traced: r29's
build folder was lost with the old machine, and the two layouts differ
(r32's top is 1.728 um wider).

Trials
------

All on r33's ``12_bumps.odb`` with 8 threads, outside the flow; the scripts
of the last version are in ``s18_trunk_layers/flow.diff``.

- **s18a**: the 22 nets' wires removed, incremental global routing, their
  guides as found in the database lifted onto M6 and M7 outside the pins'
  cells (31 guides), then the detailed router with every net free. 0
  routing violations; 79 segments (54.0 um) below M6
  (``s18_trunk_layers/trial_s18a_rules_all.txt``). The 92.1 um run is gone
  (net24038: 4 short segments), but more short segments stand.
- **s18b**: as s18a, with a full global routing (which routes only the
  nets without wire) for fresh guides. 0 routing violations; 111 segments
  below M6 counted by the stage's own count (the rules check was not run).
- **s18c, s18d**: lifting every trunk net's guides stopped the router
  (DRT-0222, a pin that no guide visits, and DRT-0218, guides not
  connected): the lift dropped the router's pin guides, and gave pin-cell
  guides to nets that had none. Both are mended in ``flow.diff``.
- **s18e**: the trunk alone first, with the other nets held and M2 to M5
  blocked outside the pin windows (``route_trunk_in_detail``), in a session
  read from a detailed-routed database: the router crashed after routing
  (signal 11 in ``updateDbAccessPoints``), at the top and on the slice. The
  ECO's trunk repair avoids this by routing in a session read from a DEF
  with the held nets as special wires.
- **Slice case** (``tests/cases/trunk_layers_low`` in ``flow.diff``): on
  r32's slice, ``clknet_2_3_0_sclk_regs`` routed along its guides moved two
  layers down gave 79 segments below M5, against 0 before; the s18b route
  gave 7. The case shows the cause; the stage did not pass it.

Not run
-------

``flow.diff`` also lifts the trunk nets' guides in the global routing
stage of both levels, before the trunk route, so that the detailed routing
stage follows M6 and M7 when it routes a trunk net again. A trial of that
stage and of detailed routing on r32's 9_cts databases was started and
stopped after one minute, at the session's end: nothing is known of its
effect. ``flow.diff`` applies to 442ba5c.
