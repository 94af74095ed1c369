Top ECO: open nets, routing that routes everything, and what a session reads
============================================================================

Run r21's top ECO ended with 48 open nets, 13 router violations, -24.3 ps of
setup at SS and -5.3 ps of hold at FF, after its first round had read
-15.8 ps with hold met. We read the databases of both rounds and tried the
fixes on r21's routed top (``11_drt.odb``) in three trials, t1 to t3, each
in a clone of its own at six threads.

Open nets
---------

After round 2's global routing, 40 nets had neither wire nor guide, all of
them made by the repair sessions before the routing session (hold buffers
such as ``hold24612`` driving ``hold24120``, and the slew split
``eco_slew_9``). Round 1 had left one such net (``net24607``, a shift-mode
hold buffer into ``u_sclk_reset.u_sync.sync_stage1_reg``). The incremental
global router takes its view of the nets when it starts and reroutes a
changed net only if one of its pins has left its routing cell. A net that
existed before ``global_route -start_incremental``, and whose pins stayed in
their cells through legalization, got no route, and the detailed router
routes nothing without guides. Joining the pins again after the start, as
the script did, did not help: a second incremental pass on round 2's
database still left the same 40 nets.

Now every pin of a new or resized cell, and every pin of a net with neither
wire nor guide, leaves its net before the router starts and joins it after.
On round 2's database that left no net without guides (it had been 40), and
in trials t2 and t3 no net was open after routing.

The ECO's detailed routing routes every net
-------------------------------------------

Round 1's detailed routing in r21 drew the whole top's 704 mm of wire, and
its first iteration took 5 min 43 s against 6 min 2 s in the routing stage::

    ECO:    [INFO DRT-0199]   Number of violations = 3384.   elapsed time = 00:05:43
    11_drt: [INFO DRT-0199]   Number of violations = 13431.  elapsed time = 00:06:02

So the passes that cleared the violations' nets and routed again were each
a whole routing. In r21 they took round 1 from 1 to 3 violations and
round 2 from 3 to 13, and round 2's rerouted the clock net
``delaynet_63_sclk``. The passes are gone; the routing's violations are
reported.

The violation that stayed through 64 iterations in r21 sat on
``u_crossbar.u_lane_3.granted_word[22]``, an M3 wire on the track 27 nm
outside ``u_slice6``'s west edge, whose V2 pads came 13 nm from the slice's
obstruction. While the ECO routes, a 10 nm strip on M2 and M3 along each
slice's west, south and north edges closes that track and the M2 track
17 nm above a slice; the next tracks (63 nm and 53 nm out) stay open. Trial
t1 stopped in its first routing with DRT-1231 on
``u_crossbar.u_x1_0.entry1[41]_reg/SI``, a pin in the spine that the ECO had
not touched, as signoff's notes on closing describe; the routing now clears
that pin's net and starts again, up to four times. In t2 and t3 every
routing ended with 0 violations.

In run r22 the first round's routing stopped on the same pin, in its
second iteration, and the routing that followed in the same session ran
all its iterations at 352 violations::

    ECO round 1: routing stopped on u_crossbar.u_x1_0.entry1\[41\]_reg/SI (DRT-1231), net16997 cleared
    ECO round 1: 951 new or resized cells, 1769 nets rerouted, 352 detailed routing violations

The second round, whose routing starts again from the guides in a session
of its own, ended with 0 violations. A retry within the session does not
serve; routing again in a new session from the guides, with every signal
wire cleared as signoff's notes suggest, is the change to make, and was not
made or tried.

What a session reads
--------------------

The repair sessions read the extraction of the round's routed input. Two
of their readings were too good:

- **Pin swaps.** The extraction names each pin, so a swapped input lost its
  net's wire. In round 1, ``_24072_`` (AND2x2) read no wire on its swapped
  input and 26.2 ps of cell delay, against 20.9 ps of wire and 34.5 ps of
  cell delay on the routed input (and 46.4 ps of cell delay once routed
  again). Lane 1's port registers read +5.2 ps before routing and -15.1 ps
  after. The ECO no longer swaps pins.
- **New buffers.** Within a session the repair reads its own estimate for
  each net that it makes. Read afresh, the extraction's wire stays on the
  driver's side of a new buffer, and that reading is the one the routed
  top bore out: request 3's gate enable read +5.1 ps or better in the func
  session, -15.8 ps in a fresh session and -15.8 ps routed. Each round now
  sizes for setup and repairs func hold again in a fresh session, then
  sizes once more in another.

- **Port budgets with two corners loaded.** The SDC takes the input and
  output delays from the register nearest the clock's mean arrival, and
  with SS and FF in one session that is the register nearest the mean at
  both corners. On t3's final top, a session with both corners read
  request 3's gate enable at +34.0 ps, while the routed top's timing with
  SS alone, as signoff runs it, read -3.0 ps. The last setup pass of each
  round now loads SS alone, with the hold buffers fixed since FF is not
  there to check them. On t3's round-2 database it took that path from
  -3.1 ps to +20.8 ps (16 cells resized).

The routing after each round still moves every path. In t2 the worst
endpoint went from +5.1 ps before routing to -15.9 ps after it, so the top's
sizing now aims at +20 ps at SS (the slice keeps its 5 ps, since its ECO
routing keeps its wires).

A change that failed: the slew split was changed so that the new buffer
took only the sinks nearer to it than to the driver. In t2, ``net7361``'s
driver kept a second sink and drove 54.4 fF and 118 ps of wire to the
buffer, and ``axi_araddr[37]`` read -115.1 ps after round 1. The change was
reverted.

Trials on r21's routed top
--------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Scripts
     - Round 1 before routing (SS setup, FF hold)
     - Round 1 routed
     - Routing
   * - r21
     - e739658
     - +5.1, +10.0 ps
     - -15.8 ps, hold met
     - 3 violations, 1 net open
   * - t1
     - 2f9fc72
     - +5.1, +10.0 ps
     - stopped on DRT-1231
     -
   * - t2
     - a11c439 with the sink split
     - +5.1 ps, -8.7 ps (fresh session)
     - -115.1 ps, -7.7 ps
     - 0 violations, 0 open
   * - t3
     - e4a4084
     - +20.1, +10.0 ps
     - -4.5 ps, -7.4 ps
     - 0 violations, 0 open

Trial t3's second round read +20.8 ps and +10.0 ps before routing, and its
final top, timed one corner and mode a session as signoff extracts it
(``flow/scripts/top_sta.sh``), read:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -3.0
     - +159.3
     - +203.4
     - +21.9
     - +16.2
     - +10.0
   * - shift
     - +765.5
     - +832.2
     - +869.8
     - +35.3
     - +20.1
     - +10.8

The one miss was request 3's gate enable, the path that led to the
one-corner pass above. The routing ended with 0 violations and no net
without wires; signoff was not run on t3.

In t3 the hold miss after routing, -7.4 ps at FF on the fault queue's scan
input (``entries[10]`` into ``read_pointer[3]/SI``), had no new cell on its
path: read before routing it was +11.2 ps, with ``entries[10]``'s gated
clock at 259.6 ps; routed, that clock came at 241.0 ps. The routing moves
the clock nets too.

Result in run r22
-----------------

Run r22 rebuilt the top from an empty build folder, so its routed input
differed from r21's (-90.1 ps at SS and -61.3 ps of hold at FF before the
ECO, against -57.2 and -54.6 ps). Its ECO (10c4be5) read:

.. list-table::
   :header-rows: 1

   * - Session
     - Round 1 (SS setup, FF hold)
     - Round 2
   * - func, before
     - -90.1, -61.3 ps
     - -119.4, +9.0 ps
   * - func, after
     - +20.3, +10.0 ps
     - +20.0, +10.0 ps
   * - fresh session, before its repairs
     - +17.7, -23.9 ps
     - +18.7, +10.0 ps
   * - SS alone, before and after sizing
     - -9.4 to +17.6 ps
     - -2.7 to +17.8 ps
   * - routing
     - 352 violations after DRT-1231
     - 0 violations

The routed top read +13.6 ps of setup at SS and +10.0 ps of hold at FF in
the flow, and +14.6 ps and +10.0 ps in signoff, which passed it
(runs/r22_release.rst). Round 2's -119.4 ps was read on round 1's routing
with its 352 violations.
