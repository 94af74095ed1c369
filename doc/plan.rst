Melilla-SWZ plan
================

Melilla-SWZ sits between the GPU's texture and render-backend address units
and the L2. It takes a texel request on each of eight lanes, swizzles it into
a byte address inside the resource's standard 64 KB tiles, translates the
virtual page through a two-way mapping cache and sends the physical line
address through an 8x8 crossbar to one of eight L2 channel pairs.
Translation misses are read from the page table over AXI and replayed in
order.

The block is built on ASAP7 at 1.0 GHz. It is eight copies of one hardened
partition, ``swz_slice`` (instances ``u_slice0`` to ``u_slice7``), under a
top, ``swz_top``. Request lane i feeds slice i. At about 23,000 instances a
slice and 45,600 in the top's own logic the block has about 230,000 placed
instances and 40 SRAM macros (see Instance count for how these figures
replaced the first estimates). Everything that can be seen at the ports and
registers, bit by bit, is in the interface specification, and this plan
refers to it rather than repeating its tables.

Slice
-----

A slice takes one request per cycle while its requests hit, and its words
leave in the order its requests arrived. The pipeline has eight stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S1
     - input register, descriptor SRAM address
   * - S2
     - both descriptor words read and decoded, mip size and tile shape from
       the texel size, range checks
   * - S3
     - tile coordinates and partial products (array slice times slice pitch,
       mip base, tile row offset)
   * - S4
     - page index within the resource, byte offset by the standard swizzle,
       mip-tail page and offset
   * - S5
     - virtual page from the descriptor base, set index, issue to the cache
   * - S6
     - both way SRAMs, valid and LRU flops read, tag compare registered
   * - S7
     - hit or miss, physical address, MSHR lookup, then S8 or
       to the replay queue
   * - S8
     - output register to the crossbar

The tiles per row and the tile sizes are powers of two, so the only true
multiplier is the array slice (11 bits) times the slice pitch (20 bits) in
S3. The descriptor read in S2 feeds it, which makes S2 to S3 the slice's
longest logic path. The latency budget keeps one spare cycle for it (see
Latency).

Each slice holds five macros behind the wrappers in ``rtl/common``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
     - Size (um)
     - Power for IR (mW)
   * - ``fakeram_256x64``
     - 2
     - way 0 and way 1, 256 sets, tag, physical page and resident bit
     - 16.72 x 42.00
     - 5.0 each
   * - ``fakeram_32x46``
     - 2
     - descriptor words A and B of 32 descriptors
     - 6.08 x 11.20
     - 1.5 each
   * - ``fakeregfile_64x64``
     - 1
     - replay queue, 64 entries, one read and one write port
     - 8.36 x 28.00
     - 3.0

The sizes are those of the PDK's LEF files. The valid bits (512) and LRU
bits (256) are flops, so reset and invalidate-all take one cycle and the way
SRAMs are not swept.

Misses and replay
~~~~~~~~~~~~~~~~~

A miss at S7 joins a busy MSHR with the same virtual page or takes a free
one, which sends one page-table request on the miss port of the slice. Every
request that cannot go from S7 straight to S8 is written to the replay
queue, either translated or pending on its MSHR. The queue head leaves when
it is translated or its MSHR holds its fill. A miss therefore stops direct
issue from the next cycle on, and later hits wait behind it, which keeps the
slice's order.

A slice has ``MISS_SLOTS`` MSHRs, 12 since the first synthesis. With the
plan's 8 the slice gave 18,038 placed instances against the target of about
22,000. Each MSHR adds about 330 cells, and 12 is the nearest allowed value.
Hit throughput does not depend on the count.

The queue has a two-entry flop head stage in front of the register file.
New entries use it while the register-file part is empty, so the queue path
costs one register and not two. An entry also goes beside the read data
register's entry when that is the last of the register-file part and the
head stage empties, so the head stage holds an entry in every cycle in which
the queue does. Stalls A and B hold the front of the
pipeline so that a miss always finds an MSHR and every request that reaches
S7 finds a queue entry. Stall E holds S1 while a backlog with no pending
entry is larger than the empty stages in S1 to S7, so a backlog drains and
hit latency returns to 12 cycles. The full set of stalls, bypasses and
freeing rules, with the outcome wherever requests meet on one page, is in
the interface specification, section Stalls, bypasses and ordering. The
pipeline model checks those rules cycle by cycle, and any change to them is
a change to this plan.

Slice ports
~~~~~~~~~~~

Every signal pin is placed on the north edge on M5 and is registered inside
the slice. Valid and ready outputs are forced low by the internal reset flop
of the slice. The port list is in the interface specification, section Slice
ports. It has 352 signal pins. From west to east they are grouped as scan,
fault, configuration and request, then the clock pin at the centre of the
edge, then reset, output, miss and fill. At a pitch of 0.192 um with a
1.92 um gap between groups they take about 81 um of the 108 um edge.

Top
---

The top holds the registered ports, the crossbar, the page-table path, the
registers and the AHB bridge. Its units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Place
     - Work
   * - request ports (T_IN)
     - sclk
     - north port row, above the column they feed
     - one two-entry skid buffer per lane, so ``req{i}_ready`` is a flop
   * - X1
     - sclk
     - spine, beside each slice's pins
     - two-entry skid register per slice, lane chosen from the physical
       address as a word is loaded and held one-hot
   * - arbiter and mux
     - sclk
     - spine, above the lane's column
     - round-robin over the eight X1 heads per L2 lane, 8:1 mux of the
       63-bit word, source index added from the grant
   * - X2
     - sclk
     - spine, above the lane's column
     - one register per lane
   * - L2 ports (T_OUT)
     - sclk
     - south port row, two lanes under each column
     - two-entry skid buffer per lane
   * - miss arbiter
     - sclk
     - spine centre, above the AXI port
     - round-robin over the eight miss ports into a two-entry register in
       front of the AR channel, ``axi_arid`` = {slice, MSHR}
   * - fill return
     - sclk
     - south port row at the centre and spine centre
     - keeps bit 0 of the page of every read in flight, indexed by its ID,
       to pick the addressed half of the beat, and sends the fill to the slice
       named by ``axi_rid[6:4]`` in the next cycle
   * - register block
     - sclk
     - west end of the spine
     - registers, descriptor staging (92 bits), ``DESC_COMMIT`` to all
       slices in one cycle, invalidate-all
   * - fault queue
     - sclk
     - west end of the spine
     - 16 records from the common fault bus, overflow bit and dropped count
   * - AHB bridge
     - hclk and sclk
     - west channel and west end of the spine
     - four-phase request and acknowledge, address, data and direction held
       in flops without reset
   * - interrupt
     - sclk, then hclk
     - west channel
     - fault-pending level from an sclk flop through a two-flop
       synchronizer, whose second stage drives ``irq``
   * - resets
     - each domain
     - west channel, with copies by column
     - synchronizer, port reset flop and core reset flop for each domain

Every top port that carries information is registered. The request word's
reserved bits [95:73] are left unconnected, since nothing uses them, and the
L2 word's reserved bits [79:66] are tied low. Register and field
definitions are in the interface specification, sections Register map and
AHB bridge.

The fault records share one bus because fills arrive at most one per cycle
for the whole block, and a record is formed only in the cycle of its fill.
Each column gates its two slices' records onto the bus by their valid bits
and ORs them into it, so the bus is 37 wires (valid, 32-bit page, error
flag, 3-bit slice index) at every cut of the spine.

Resets
~~~~~~

Each reset pin goes through a two-flop synchronizer of its own clock, for
assertion as well as release, so every internal reset edge is a timed flop
output. The synchronized reset sets the port reset flop, which forces every
valid and ready output low in the next cycle and clears the port skid
buffers at the edge after. The core reset flop resets the logic behind the
ports and drives the slices' ``srst_n`` pins. It is set one cycle after the
port reset flop and cleared one cycle before it, so at release the core is
freed first and the ports a cycle later. Each column has its own pair of
these flops, fed from the synchronizer, so all pairs change in the same
cycle. The minimum reset lengths that follow from these stages, and what a
reset of one domain alone does, are in the interface specification, section
Clocks and resets. In shift mode ``scan_mode`` bypasses both synchronizers.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Count
   * - T_IN (top input skid buffer)
     - 1
   * - S1 to S8
     - 8
   * - X1, X2
     - 2
   * - T_OUT (L2 port)
     - 1
   * - Total, port to port
     - 12

The limit is 13 cycles. The spare cycle is kept for the descriptor-read to
multiply path, which may split S3 if placed timing needs it. A request that
goes through the replay queue takes one more cycle for the head stage, one
for each entry ahead of it and the wait for its fill.

Throughput
~~~~~~~~~~

Eight lanes at one 64-byte line per cycle at 1 GHz give 512 GB/s, which
matches 256-bit GDDR6 at 16 Gbps. That figure holds when each cycle's eight
words go to eight different L2 lanes, which the lane function gives for
streaming. Under uniformly random lanes each X1 blocks at its head and the
crossbar delivers about 62% of the peak. A queue per lane at every input
would lift that, at about 10,000 flops against a top of about 15,000
instances, so we keep one queue per input.

Floorplan
---------

Slice
~~~~~

The slice core is sized from its macros and an estimate of its standard
cells at a starting utilization of 52%:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - ``fakeram_256x64``, 16.72 x 42.00 um
     - 2
     - 702.24
     - 1,404.5
   * - ``fakeram_32x46``, 6.08 x 11.20 um
     - 2
     - 68.10
     - 136.2
   * - ``fakeregfile_64x64``, 8.36 x 28.00 um
     - 1
     - 234.08
     - 234.1
   * - scan flops (``SDFHx1``, 1.35 x 0.27 um)
     - about 2,600
     - 0.3645
     - 948
   * - other cells, mean of about 0.115 um2
     - about 19,400
     - 0.115
     - 2,231
   * - Total
     -
     -
     - 4,954

The flop count comes from the stage registers (about 800 bits), the valid and
LRU flops (768), the MSHRs (8 x 68 bits), the queue head stage, the port
registers and the control. The core needs 4,954 / 0.52 = 9,527 um2, and an
aspect of 0.85 gives 106 by 90 um (9,540 um2). The height holds a way SRAM (42
um) in each south corner with the descriptor SRAMs and the front of the
pipeline above it, and the width holds the two ways with about 70 um of logic
and the replay queue between them. Padding takes about 0.03 um2 beside each of
about 4,600 cells (the scan flops and the larger gates), about 130 um2 in all,
so placement sees a density of about 53.3%.

The first synthesis replaced this estimate. With ``MISS_SLOTS`` at 12 the
slice maps to 17,770 cells of about 2,070 um2, against the 3,179 um2 above.
The flow therefore sizes the core from the synthesized area at 52%, which
gives 95.5 by 81.0 um (a die of 97.6 by 84.3 um). The slice is 19,664
instances once placed. The run records give the figures. The top below
shrinks in proportion, to 448.4 by 254.1 um with 11.23 um channels.

The core snaps to 0.432 um across (eight sites and nine M5 tracks) and to
whole rows up the side. A margin of 1.08 um on each side gives a die of about
108 by 92 um. The north margin is padded until the die height is 0.032 um
past a multiple of 0.256 um, so the reserved M6 tracks fall on the same
track set whether the slice is placed as drawn or mirrored.

The way SRAMs stand flush with the south-west and south-east core corners,
pins facing the centre (way 0 mirrored, way 1 as drawn). The replay queue
sits between them and the descriptor SRAMs sit at the north centre under
the input registers. Requests flow south from the pins through descriptor
and swizzle logic to the lookup between the ways, and the results come back
north to the output pins. Every macro has a 1.08 um halo, and a band of
4.32 um in front of each pin edge is held to half density for hold buffers.

Top
~~~

From north to south the top has a port row, slices 0 to 3 mirrored so that
their pins face the spine, the spine, slices 4 to 7 as drawn, and a south
port row. The channels between columns and at the east and west edges are
11 um wide, inside the limit of 12 um.

.. code-block:: text

   width  = 2 x 1.08 (margin) + 4 x 108.0 (slices) + 5 x 11 (channels)
          = 489.2 um, rounded up to 490 um
   height = 2 x 1.08 + 10 (north row) + 2 x 92.2 (slices) + 60 (spine)
            + 12 (south row)
          = 268.6 um

The top is therefore about 490 by 269 um, an aspect of 1.8. The north row
holds the request skid buffers (about 1,200 flops) and the south row the L2
skid buffers, the AXI registers and the fill return (about 1,400 flops),
which is why it is 2 um taller. The cells of the top itself (about 5,300
scan flops and 9,700 other cells, about 3,100 um2) fill about 6% of the area
outside the slices. The top's size is set by its wires and edges, not by its
cells.

The edges carry these pins:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Length at 0.192 um (um)
   * - north
     - 784 for requests, ``sclk`` at the centre
     - M5
     - 151 of 490
   * - south
     - 656 for L2 lanes, 188 for AXI at the centre
     - M5
     - 162 of 490
   * - west
     - 86 for AHB, 82 for test, ``irq``, ``hclk`` and both resets
     - M4
     - 33 of 269

Spine
~~~~~

The spine height is set by routing. Its long wires run east and west on M4
and M6. We count the wires at each cut between columns from the port widths
in the interface specification. The miss arbiter and fill return sit at the
centre, the register block and fault queue at the west end, and the lanes of
column c are 2c and 2c + 1.

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
     - Cut between columns 0 and 1
     - Centre cut
   * - X1 data, 63 bits from each slice to all lanes
     - 504
     - 504
     - 504
   * - one-hot requests, slice to lane
     - 64
     - 24
     - 32
   * - grants, lane to slice
     - 64
     - 24
     - 32
   * - miss ports (valid, ready, 4-bit MSHR, 32-bit page)
     - 304
     - 76
     - 152
   * - fills (30 common bits, one valid per slice)
     - 38
     - 32
     - 34
   * - configuration broadcast (strobe, index, two words, invalidate)
     - 99
     - 99
     - 99
   * - page-table base to the miss arbiter
     - 28
     - 28
     - 28
   * - common fault bus
     - 37
     - 37
     - 37
   * - scan (eight per slice beyond the cut, ``scan_en``, top chains)
     -
     - 63
     - 47
   * - port and core reset copies
     -
     - 6
     - 4
   * - Total
     -
     - 893
     - 969

The crossbar itself is 632 wires, and the worst cut is the centre one at
about 970. The tracks across a 60 um spine are:

.. code-block:: text

   M4 (pitch 0.048 um)  60 / 0.048 = 1,250
   M6 (pitch 0.064 um)  60 / 0.064 =   937
   raw                              2,187
   less 10% for power via stacks and the M6 clock trunk with its shields
                                    1,968
   70% usable by the router         1,378

The centre cut uses 70% of the usable tracks, which leaves room for pin
access to the X1, arbiter and X2 cells under the wires. A 50 um spine gives
1,148 usable tracks. That is fewer than the centre cut would need with a
34-bit fault port from each slice (235 more wires, about 1,200 in all),
which is why the spine is 60 um and the fault records share one bus.

Vertical wires cross the slices on M7, with a third of its tracks withheld.
A column is about 1,690 M7 tracks wide, 1,125 of them open, and carries the
requests for two lanes over its north slice (150 wires) and two L2 lanes over
its south slice (136 wires). The AXI wires stay in the south row at the
centre, where the fill return reduces the 128-bit beat to a 30-bit fill and
its slice index before it goes up to the spine.

The top's hardest single-cycle path is the grant round trip from X1 in
column 0 to the arbiter of a lane in column 3 and back, about 2 x 357 um.
It runs on M6 with repeaters. We estimate it at the slow corner from the
PDK's M6 resistance and capacitance (11.9 ohm/um, 0.176 fF/um) and a
``BUFx4`` every 100 um (about 75 ps per segment):

.. code-block:: text

   X1 clock to output           95 ps
   714 um of repeated M6       535 ps
   round-robin arbiter         120 ps
   X1 head update, setup        60 ps
   uncertainty                  30 ps
   5% derate                    40 ps
   total                       880 ps of 1,000

The first top placement confirms this figure.

Port budgets of the slice
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice registers each port at its pin, so the slice side of a port path
is a buffer and a flop, about 150 ps at the slow corner. We give the slice
350 ps and the top 650 ps on every slice port (input and output delay of
0.65 ns at the slice, minimum 0). The longest top-side paths run the
length of the spine. The configuration broadcast from the west end to
column 3 is about 420 um of repeated M6 after a clock to output, about
410 ps. The common fault bus runs back the same way through its OR gates,
about 500 ps. Both budgets count from the mean clock arrival at the
registers, and the flat timing run checks that the two levels meet
together.

Instance count
~~~~~~~~~~~~~~

The requirements estimated about 22,000 placed instances a slice, 15,000 in
the top and 190,000 in all. The first full pass (run r18) placed the slice
close to its estimate, with ``MISS_SLOTS`` at 12, but the top at three times
its own. The top's estimate counted its logic only. It left out the
registered and skid-buffered port bits (1,408 data bits on the request and L2
lanes alone), the buffers on wires that cross the 448 um die, and the taps of
the spine and channels. We corrected the plan to the sizes below and padded
or cut neither level to meet the old figure.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Plan
     - Measured, r18
     - From plan
   * - ``swz_slice``
     - 22,000
     - 23,000
     - 23,038 (21,770 cells, 1,263 taps, 5 SRAMs)
     - +0.2%
   * - ``swz_top``
     - 15,000
     - 45,600 (36,100 cells, 9,500 taps)
     - 45,627 (36,123 cells, 9,504 taps)
     - +0.1%
   * - Block
     - 190,000
     - 230,000
     - 229,931 (8 x 23,038 + 45,627)
     - -0.0%

The counts are placed instances in the routed databases, with fill cells left
out. ``make check-sizes`` holds each level and the total within 10% of the
plan and prints all three figures.

Clocks
------

The ``sclk`` pin is at the centre of the north edge on M5, like the request
pins. The top trunk runs on M7 down the central channel to the spine, then on
M6 east and west along the spine, with M7 taps at each column to both slices'
clock pins and M7 branches in the channels to the north and south port rows.
Each slice's clock pin is on M5 at the centre of its spine edge, like its
other pins, and the slice trunk runs on M5 and M6 from there.

The insertion delay at the slow corner, from the top pin to any flop or SRAM
clock pin, is at most 600 ps, so that it balances with the L2 and texture
units. It is split as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
     - Longest wire
   * - top trunk, pin to slice clock pin
     - 300
     - about 130 um down the channel, 180 um along the spine and a 30 um
       tap
   * - slice tree, clock pin to register
     - 250
     - about 53 um across and 90 um down
   * - margin
     - 50
     -

At about 75 ps per 100 um of repeated wire the top trunk needs about
255 ps, and the slice tree about 110 ps of wire plus its clock gates and
local buffers. The top's tree takes each slice clock pin as a sink 250 ps
deep, so the top's own registers are balanced to the slices' registers and
see about 550 ps too. Port registers stay within 30 ps of the mean arrival.

``hclk`` enters on the west edge and reaches only the AHB half of the bridge
and the interrupt flop, about 90 flops in the west channel.

Clock gates are ICG cells behind ``swz_clock_gate``, with their test enable on
``scan_en``. The two clocks are asynchronous. The crossings are the bridge
request and acknowledge, the ``sclk`` reset state and the interrupt level,
each through ``swz_sync2``, and the bridge's address, data, direction and
read-data buses, which are held stable while the handshake is raised. Those
buses are bounded by a maximum delay of 1.0 ns without clock latency, so they
settle before the synchronized request can be seen.

Power
-----

.. list-table::
   :header-rows: 1

   * - Load
     - Slice (mW)
     - Block (mW)
   * - way SRAMs, 2 x 5
     - 10
     - 80
   * - replay queue
     - 3
     - 24
   * - descriptor SRAMs, 2 x 1.5
     - 3
     - 24
   * - slice cells, estimate
     - 10
     - 80
   * - top cells, estimate
     -
     - 30
   * - Total
     - 26
     - 238

A slice draws about 2.7 W/mm2 (26 mW over 9,540 um2), and a way SRAM about
7.1 W/mm2 (5 mW over 702 um2). The cell figures are estimates until the
workload run's activity is read.

In the slice the cells get M1 and M2 rails, and the supply straps are on M5.
A wider M6 strap needs 72 nm spacing, more than the three free tracks
between reserved M6 tracks allow, so the slice's M6 shapes are
minimum-width (32 nm) lines on free tracks only. These M6 lines are the
slice's supply pins. The macros' M4 supply pins are joined by the M5 straps
that cross them.

The top grid runs M8 and M9 from bump sites at a pitch of at most 40 um for
each net, with the IR analysis placing a source across each bump's width. At
that pitch about 80 sites of each net cover the die, about 4 mA each. M8 and
M9 drop to the slices' M6 lines through M7 landings placed off the reserved M7
tracks. The top's own cells in the port rows, spine and channels get M1 and M2
rails and M5 straps, reached from M8 by via stacks.

Static IR drop is at most 3% per rail. The drops of the two levels add, so
the limit is split as 1.0% (7.0 mV at 0.7 V) inside a slice and 2.0%
(14.0 mV) at the top. The first split, 0.6% and 2.4%, was changed after
the first full pass measured 0.95% inside the slice and 1.78% at the top,
since denser slice supply lines met 0.6% only at 42 ps of setup on the
fill-to-valid path. The slice's path from its M6 lines to a cell is a few
microns of M5 strap and rail. At the way SRAM's density a 0.12 um M5 strap
(3.9 ohm/um) fed every 5.4 um drops about 0.8 mV, which leaves most of the
slice share for the vias and rails. The top's path carries the whole
block, about 340 mA, from the bumps across tens of microns of M9, M8 and M7,
so it takes the larger share.

Manufacturability rules
-----------------------

The rules below are applied by script at build time and checked on every
routed database, which must show zero violations of each:

.. list-table::
   :header-rows: 1

   * - Rule
     - Slice
     - Top
   * - clock trunk layers
     - M5 and M6
     - M6 and M7
   * - padding
     - one site each side of every cell with five or more signal pins
     - same
   * - reserved tracks
     - every fourth M6 track
     - every fourth M6 track over each slice, every third M7 track across
       the whole top
   * - routing layers
     - M1 to M6
     - M1 to M7, M8 and M9 for power only

A trunk is every clock net above the last stage of buffers and clock gates,
and the check reports any of its wire below the trunk layers. A reserved
track counts as clear only when a minimum-width wire on it would meet
spacing to every shape, not only when nothing overlaps it. The padding rule
counts a cell's clock pin as a signal pin, so every scan flop is padded.

Test
----

The design has full scan. Every flop is a scan flop except the synchronizer
stages, and no chain mixes clocks. The chain ports are listed in the
interface specification, section Ports of swz_top.

.. list-table::
   :header-rows: 1

   * - Chains
     - Count
     - Flops each, estimate
   * - slice, ``sclk``
     - 4 per slice, 32 in all
     - about 650
   * - top, ``sclk``
     - 7
     - about 760
   * - top, ``hclk``
     - 1
     - about 90

In shift mode both clock pins run at 100 MHz, ``scan_en`` enables every clock
gate and ``scan_mode`` holds the reset synchronizers in bypass. The longest
chain takes about 7.6 us to load. Chains are ordered by placement.

Modes, corners and margins
--------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case
     - Port delays
   * - ``func``
     - ``sclk`` 1.0 ns, ``hclk`` 2.0 ns
     - ``scan_en`` 0, ``scan_mode`` 0
     - requests 550 ps, L2 400 ps, AXI 400 ps, AHB and ``irq`` 900 ps
   * - ``shift``
     - both 10 ns
     - ``scan_en`` 1, ``scan_mode`` 1
     - 4 ns on every port

.. list-table::
   :header-rows: 1

   * - Corner
     - Use
   * - SS, 0.63 V, 100 C
     - setup, with 5% OCV derates on cells and nets, early and late, and the
       insertion limit
   * - FF, 0.77 V, 0 C
     - hold
   * - TT, 0.70 V, 25 C
     - power, IR drop, clock-pin slew

The uncertainty is 30 ps for setup and 8 ps for hold on ``sclk``, and 60 ps
and 8 ps on ``hclk``. The PDK's SRAM models have a typical view only
(218 ps clock to output, 50 ps setup), so they carry a 10% derate and every
path through an SRAM is an estimate at the other corners. With that derate
the registered tag compare after a way SRAM has about 240 ps of SRAM and
about 150 ps of 24-bit compare, well inside the cycle. Cells are LVT and
RVT, and timing repair may use SLVT for at most 35% of the cells at each
level.

Verification
------------

The interface specification and a reference model come before the RTL. Two
Murphi models run under ``make model``. The message model covers misses,
fills and replay between slices, arbiter and page table, and the pipeline
model follows one slice cycle by cycle with the rules above. The
self-checking top testbench is written from the interface specification.
Its workload run measures throughput over an all-hit window of at least
2,000 cycles and must reach 512 GB/s. The design review lists each finding
with the run that covers it.
