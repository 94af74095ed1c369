Session s15: trunk repair, the neighbours routed again
=====================================================

The rules check of run r28's top finds 28 trunk segments (22.1 um) below
M6, and the slice's finds 4 below M5 (runs/r28_release.rst). The trunk
repair at the end of each level's ECO routes the trunk nets with wire
below their layers again in a session that holds every other net as
special wires, splices the new routing into the level's DEF, and checks
the design rules round it. Every trunk net that a marker names goes back
to its old routing. In r28's top that sent 16 of the 24 rerouted nets
back (``12_trunk.txt``).

Cause
-----

All seven markers that named a rerouted trunk net in r28's first splice
round were Corner Spacing against a neighbouring net. The holding session
sees the neighbours only as special wires, against which the router
checks fewer rules (``trunk_repair/check_1.1.rpt``):

.. code-block:: text

   violation type: Corner Spacing
   	srcs: net:clknet_0_u_request4.main_clock net:net23699
   	bbox = (59.8540, 251.6400) - (59.8570, 251.6640) on Layer M4
   violation type: Corner Spacing
   	srcs: net:clknet_leaf_19_sclk net:clock_9_cts_trim_1_6
   	bbox = (108.3120, 100.2370) - (108.3360, 100.2610) on Layer M5

Sending the trunk net back clears the marker and keeps the trunk off its
layers. Routing the neighbour again around the new trunk keeps both.

Trial s15t
----------

On r28's top with all 24 nets spliced (r28's round 1.1 again, the same
149 markers in the box and 7 nets named), the seven signal neighbours
lost their wires and were routed again by ``detailed_route`` on the
route pass's guides, with the route pass's settings, in one session:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 0.
   trial: after 142 markers in the box, 0 naming a rerouted trunk net (0 nets)
   compare: 40103 nets, 7 with other routing
   compare: trunk nets 24, changed 0
   rules check: FAIL (trunk 4, padding 0, reserved tracks 0)

The router changed only the seven neighbours. Over the die the design-rule
check found the same 163 markers as on r28's final top. Two of the seven
neighbours were trunk nets themselves, and one of them
(``clock_9_cts_trim_1_6``) came back on M4, which is one of the four
segments left.

In the flow
-----------

Since 0a8f406, ``trunk_repair.sh`` takes the route pass's
checkpoint for its guides (``trunk_guides.tcl``, since the DEF that each
round writes has none), and after a splice round whose markers name
rerouted trunk nets it runs ``trunk_neighbours.tcl``. That script routes
the signal neighbours named beside them again and checks the box again,
and only the nets still named go back. A trunk net whose markers name no
signal neighbour goes back at once, because the detailed router does not
hold a trunk net on its layers (design review finding F5, and the trial's
``clock_9_cts_trim_1_6``). The shapes of every trunk net are compared
before and after the routing, and any change stops the stage (FLW-0124).

Trial s15n ran the new ``trunk_repair.sh`` on r28's data, outside
``make``. The top's input was r28's ``final.def`` with the eight nets that
r28 spliced taken back from ``12_eco_routed.odb``, which made pass 1 repeat
r28's line for line. The slice's state before its repair is in no file, so
its trial started from r28's repaired slice with guides from a new global
route.

.. code-block:: text

   pass 1.1: trunk neighbours: 2 of the 7 nets named beside no signal net go back first, nothing routed
   pass 1.2: trunk neighbours: 1 of the 5 nets named beside no signal net go back first, nothing routed
   pass 1.3: trunk neighbours: 4 signal nets routed again, design-rule markers 146 before and 144 after, nets named 4 before and 0 after, trunk nets changed 0
   trunk repair: 21 nets spliced after pass 1.3, with no violation

.. list-table::
   :header-rows: 1

   * - Rules check
     - r28
     - Trial s15t (trunk neighbours routed too)
     - Trial s15n (the flow's step)
   * - Top, trunk segments below M6
     - 28 (22.147 um)
     - 4 (2.884 um)
     - 8 (8.483 um)
   * - Top, rerouted trunk nets kept
     - 8 of 24
     - 24 of 24
     - 21 of 24
   * - Slice, trunk segments below M5
     - 4 (2.706 um)
     -
     - 2 (1.698 um), from r28's repaired slice
   * - Padding and reserved tracks, both levels
     - 0 and 0
     - 0 and 0
     - 0 and 0

The repair took 2,503 s at the top with 4 threads, against about 11
minutes in r28. Most of it is one detailed routing of the whole die
(20.5 minutes), however few nets it routes.

Not checked
-----------

Neither trial was timed, extracted or taken through the sign-off command,
and the change has not run in a full build. The stops on a changed trunk
net, on missing guides and on a router failure were never triggered. In
the slice trial the router wrote seven trunk nets again with the same
shapes but without their ``TAPER`` flags, which the shape comparison does
not see. A trunk net that sits beside another trunk net still goes back
to its old routing. Routing such a neighbour with the trunk method, in the
holding session, is the next step.
