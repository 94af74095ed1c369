Clock trunk below its layers after routing
==========================================

The rules check of run r18 found 14 trunk segments (5.9 um) below M5 on the
routed slice, and 580 (956.1 um) below M6 on the top after its timing ECO,
against 197 (99.0 um) before the ECO. Both levels route the trunk first,
alone, with the lower layers blocked outside a window round each trunk pin
(``route_trunk_in_detail``). The slice's global routing stage held its own
older copy of those steps.

Cause
-----

The slice's violations are short links of 0.11 to 1.26 um on M2 to M4, just
outside the 0.57 um that the check grants a pin for access, on gated
branches such as ``u_request_buffer.entry0_clock`` and
``u_address_generator.s4_clock``. They are drawn by the detailed routing
stage after the trunk is in place. The router reroutes any net near a
violation in its repair passes and puts a trunk back on whatever layer is
free, and at the top the ECO's detailed routing does the same to many more
nets (4,370 nets were cleared and routed again in the trial below).

Change, and what failed
-----------------------

- The slice's global routing stage now calls the shared
  ``route_trunk_in_detail`` of ``flow/scripts/trunk_route.tcl``, as the top
  does (d1939ea). The steps are the same; the shared copy compares each
  pin window only with the windows that start before it ends.
- We tried to hold the trunk fixed through every later detailed routing:
  the trunk nets made special, with their guides set aside, for the
  duration of each ``detailed_route``, as the trunk routing already does to
  the other nets. On r18's globally routed slice the router then reached 0
  violations and crashed as it wrote its access points back::

      Number of violations = 0.
      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

  Before the guides were set aside it stopped at once on a special net
  with guides (DRT-0218). The holding was taken out again (a664c46), so
  the routers' later changes to the trunk stand as in r18.

What is left
------------

The trunk segments below their layers remain a miss at both levels. The
way left open, and not tried, is to hold the trunk as special wires in a
scratch session read from the DEF, route the changed nets there and splice
their wiring back; the sign-off command's notes on closing report that the
same holding from the database crashes, as ours did. In run r19 the rules
check found 9 trunk segments (3.2 um) below M5 on the slice and 541 below
M6 on the top, with padding and reserved tracks clean at both. This class
has had one attempt and stays open.
