Melilla-SWZ integration notes
=============================

``swz_top`` is delivered to the chip as one hard block of 450.144 by
254.070 um on ASAP7, with eight copies of the hardened slice ``swz_slice``
inside it. Requests enter on the north edge. The L2 lanes and the AXI
page-table master leave on the south edge, with AXI at the centre. The AHB
register port, the interrupt, ``hclk``, both resets and the test ports are
on the west edge, and the east edge has no pins. The ``sclk`` pin sits at
the centre of the north edge. Every port is registered inside the block.
The ports, words and registers are defined in the interface specification,
and the floorplan and clocking in the plan. These notes give what the chip
needs around them. Pin positions, bump sites and grid counts are those of
run r36's routed database, as ``make integration-figures``
(``flow/scripts/integration_figures.tcl``) prints them.

Pins
----

All 1,801 pins are signal pins on the die edge, 0.192 um apart within each
group. Pins on the north and south edges are M5 rectangles of 0.024 by
0.192 um, and pins on the west edge are M4 rectangles of 0.192 by 0.024 um.
Within a group the pins follow the Order column of the tables below. A bus
runs from bit 0 at the west (or south) end to its top bit, and the scalar
pins of a lane follow its data bits. The positions below are pin centres
in the block's coordinates, with the origin at the south-west corner of the
die.

Request lanes c and c + 4 sit above column c, since they feed the two
slices of that column, and L2 lanes 2c and 2c + 1 sit below it.

.. list-table:: North edge, M5, west to east (x in um)
   :header-rows: 1

   * - Group
     - First pin
     - Last pin
     - Pins
     - Order
   * - column 0
     - 42.396
     - 79.836
     - 196
     - ``req0_data[0]`` to ``req0_data[95]``, ``req0_ready``,
       ``req0_valid``, then lane 4 in the same order
   * - column 1
     - 151.692
     - 189.132
     - 196
     - lane 1, then lane 5
   * - centre
     - 225.084
     -
     - 1
     - ``sclk``
   * - column 2
     - 260.988
     - 298.428
     - 196
     - lane 2, then lane 6
   * - column 3
     - 370.284
     - 407.724
     - 196
     - lane 3, then lane 7

.. list-table:: South edge, M5, west to east (x in um)
   :header-rows: 1

   * - Group
     - First pin
     - Last pin
     - Pins
     - Order
   * - column 0
     - 45.468
     - 76.764
     - 164
     - ``l20_data[0]`` to ``l20_data[79]``, ``l20_ready``, ``l20_valid``,
       then lane 1 in the same order
   * - column 1
     - 154.764
     - 186.060
     - 164
     - lane 2, then lane 3
   * - centre
     - 207.132
     - 243.036
     - 188
     - ``axi_araddr[0..39]``, ``axi_arid[0..6]``, ``axi_arready``,
       ``axi_arvalid``, ``axi_rdata[0..127]``, ``axi_rid[0..6]``,
       ``axi_rready``, ``axi_rresp[0..1]``, ``axi_rvalid``
   * - column 2
     - 264.060
     - 295.356
     - 164
     - lane 4, then lane 5
   * - column 3
     - 373.356
     - 404.652
     - 164
     - lane 6, then lane 7

.. list-table:: West edge, M4, south to north (y in um)
   :header-rows: 1

   * - Group
     - First pin
     - Last pin
     - Pins
     - Order
   * - clock and resets
     - 100.572
     - 100.956
     - 3
     - ``hclk``, ``hrst_n``, ``srst_n``
   * - AHB
     - 102.204
     - 118.524
     - 86
     - ``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``,
       ``ahb_hwdata``, ``ahb_hwrite``
   * - interrupt
     - 119.196
     -
     - 1
     - ``irq``
   * - test
     - 120.156
     - 135.708
     - 82
     - ``scan_en``, ``scan_mode``, ``scan_in[0..39]``, ``scan_out[0..39]``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Period in shift mode
     - Reaches
   * - ``sclk``
     - north edge, x = 225.084 um, M5
     - 1.0 ns
     - 10 ns
     - everything except the AHB half of the bridge and ``irq``
   * - ``hclk``
     - west edge, y = 100.572 um, M4
     - 2.0 ns, asynchronous to ``sclk``
     - 10 ns
     - the AHB half of the bridge and the ``irq`` flop

The insertion delay of ``sclk``, from the pin to any flop or SRAM clock pin
in the block, is at most 600 ps at the slow corner, so that the chip can
balance the L2 and texture units against it. It is split as 300 ps from the
pin to each slice's clock pin, 250 ps inside a slice and 50 ps of margin.
We measure it with our own check (``make check-clock``) on the flat block,
from signoff's netlists and parasitics of both levels. In run r23 it gave:

.. list-table:: Insertion delay of ``sclk`` (run r23, ps)
   :header-rows: 1

   * - Corner
     - Pin to any flop or SRAM
     - Pin to the slices' clock pins
     - Pin to the top's own registers
   * - SS, 0.63 V, 100 C
     - 371.4 to 485.6
     - 223.1 to 271.3
     - 386.7 to 485.6
   * - TT, 0.70 V, 25 C
     - 287.2 to 380.3
     - 173.0 to 209.5
     - 295.5 to 380.3
   * - FF, 0.77 V, 0 C
     - 239.8 to 326.2
     - 143.6 to 178.9
     - 248.8 to 326.2

The figures are the same in functional and shift mode. The latest sink is
a register of the top, ``u_crossbar.u_lane_2.u_port.in_data[1]_reg``, at
every corner. Signoff measured the skew between the port registers at
44.1 ps at SS (limit 50 ps, run r23). The check covers ``sclk`` only, and
the insertion delay of ``hclk`` has not been reported.

Port timing
-----------

Each budget below is the part of the cycle that the chip may use outside
the block, counted from the mean clock arrival at the block's port
registers at every corner. The minimum external delay on every port is
zero. In shift mode every port gets 4,000 ps on its own clock.

.. list-table:: External delays by mode (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Input, func
     - Output, func
     - Input and output, shift
   * - ``req*``
     - sclk
     - 550
     - 550
     - 4,000
   * - ``l2*``
     - sclk
     - 400
     - 400
     - 4,000
   * - ``axi_*``
     - sclk
     - 400
     - 400
     - 4,000
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - sclk
     - 400
     - 400
     - 4,000
   * - ``scan_in[39]``, ``scan_out[39]``
     - hclk
     - 900
     - 900
     - 4,000
   * - ``ahb_*``
     - hclk
     - 900
     - 900
     - 4,000
   * - ``irq``
     - hclk
     -
     - 900
     - 4,000
   * - ``srst_n``, ``hrst_n``
     - own clock
     - asynchronous, see Resets
     -
     - 4,000
   * - ``scan_en``, ``scan_mode``
     - sclk
     - held low
     -
     - 4,000 (held high)

The scan data pins carry nothing while ``scan_en`` is low. They get the
south ports' 400 ps anyway, so that a chip which shares them with other
signals can still time them. The block is timed with every input driven by
a ``BUFx2_ASAP7_75t_R``, the two clocks by a ``BUFx4_ASAP7_75t_R``, and
5 fF on every output. A stronger driver or a lighter load is safe. ``irq``
is a level from an ``hclk`` flop, and the chip may synchronize it to any
clock. The constraints are ``flow/sdc/swz_top_func.sdc`` and
``flow/sdc/swz_top_shift.sdc`` with ``flow/sdc/swz_environment.sdc``.

Resets
------

Both resets are active low and asynchronous at the pins. Inside the block
each is synchronized to its own clock for assertion and for release, so the
chip needs no reset synchronizer of its own for this block. In functional
mode the wire from each reset pin to its synchronizer is bounded to 1 ns
and has no hold check. Both clocks must run while either reset is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
   * - ``srst_n``
     - ``sclk``, the slices, the AXI master
     - 16 ``sclk`` cycles and 6 ``hclk`` cycles
   * - ``hrst_n``
     - ``hclk``, the AHB half of the bridge and ``irq``
     - 6 ``hclk`` cycles

Either reset may be applied alone, or both together, and the testbench
applies each alone and both at once at these minimum lengths. Inside a
domain the order is fixed. On assertion the port reset forces every valid
and ready output of the domain low first, and the logic behind the ports,
the slices included, is reset a cycle later. On release the logic behind
the ports leaves reset first and the ports a cycle after it, so no port
completes a handshake while anything behind it is in reset. ``srst_n`` is
also the ARESETn of the AXI master, so a reset of the ``sclk`` domain
leaves no page-table read in flight, and the interconnect on that port must
be reset with it. The bridge ends with ERROR every AHB access that starts
while either domain is in reset or before the release has reached the
bridge, which for ``hrst_n`` takes until the sixth ``hclk`` edge after it
rises. It never holds the bus, because ``ahb_hreadyout`` is high outside
the data phase of an access to the bridge, in reset as well. What a reset
of one domain alone does to the
other, cycle by cycle, is stated in the interface specification, section
Clocks and resets.

Power
-----

The grid runs from the M1 and M2 rails up to M8 and M9, which carry only
power, and it is fed from bump sites in columns that alternate between VDD
and VSS every 18.216 um, the slice pitch over six, so that each net's
columns stand 36.432 um apart and its rows 40 um apart. The columns stand so
that each slice's centre line, where the top's analysis feeds the slice's
current in, lies midway between a VDD and a VSS column. The IR figures
assume exactly these sites, with the current entering across each bump's
width, so the chip's bumps or grid must feed the block's M9 straps at these
sites. Any drop above them is the chip's. The routed database has no supply
pins of its own, and the hand-off abstract marks the M9 straps as ``VDD``
and ``VSS`` pins (see Hand-off views).

.. list-table:: Bump sites (run r36, ``make integration-figures``, um)
   :header-rows: 1

   * - Net
     - Columns at x
     - Rows at y
     - Sites
   * - VDD
     - 15.588 and every 36.432 to 416.340 (12 columns)
     - 20, 60, 100, 140, 180, 220
     - 72
   * - VSS
     - 33.804 and every 36.432 to 434.556 (12 columns)
     - 20, 60, 100, 140, 180, 220
     - 72

Each site is 16 um wide. Under each bump column lie four M9 straps of
1.6 um, and the IR analysis places its sources on them, 16 points to a bump
(``signoff/swz_top.sources.toml``, written by ``make top-sources``). The
rest of the grid is:

.. list-table:: Top grid (run r36, ``make integration-figures``)
   :header-rows: 1

   * - Layer
     - Shapes
     - VDD
     - VSS
   * - M9
     - 1.6 um straps, four under each bump column
     - 48
     - 48
   * - M8
     - 0.8 um straps across the die, VDD and VSS alternating 1.25 um apart
     - 100
     - 100
   * - M7
     - minimum-width lines on free tracks, a VDD and VSS pair every six
       tracks, doubled within 3 um of each slice's centre line
     - 1,293
     - 1,293
   * - M6
     - minimum-width lines in the top's own rows, every 5.12 um
     - 184
     - 181

The M7 lines land on each slice's supply pins, which are 15 VDD and 16 VSS
minimum-width M6 lines across the slice, 5.12 um apart for each net. The
slice carries its current from there on M5 straps.

The static IR limit is 3% of 0.70 V per rail. The drops of the two levels
add, so the limit is shared as 1.0% inside a slice and 2.0% in the top's
grid. The top's analysis counts each slice as one load, fed in at the
middle of its M6 supply pins, and the drop inside a slice is measured only
in the slice's own analysis.

.. list-table:: Static IR drop at 0.70 V (run r36)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - ``swz_slice``
     - 1.0% (7.0 mV)
     - 0.95% (6.6 mV)
     - 0.95% (6.7 mV)
   * - ``swz_top``, slices as loads
     - 2.0% (14.0 mV)
     - 1.81% (12.7 mV)
     - 1.62% (11.3 mV)
   * - sum
     - 3%
     - 2.76%
     - 2.57%

The slice's worst point is at the descriptor SRAMs. For IR the SRAMs count
5 mW for each ``fakeram_256x64``, 3 mW for each ``fakeregfile_64x64`` and
1.5 mW for each ``fakeram_32x46``. The block draws 308.5 mW in the
testbench's workload (signoff, run r36), in which each slice counts with the
37.04 mW of its own run.

Routing over the block
----------------------

The block routes its signals on M1 to M7. The slices route on M1 to M6.
Two sets of tracks are kept clear for the chip. A track is clear when a
minimum-width wire on it meets spacing to every shape of the block, and the
rules check tests that on every routed database.

.. list-table:: Tracks kept for chip routing
   :header-rows: 1

   * - Layer
     - Tracks
     - Where
     - Positions (um)
   * - M7, vertical
     - every third track, 2,336 in all
     - across the whole block
     - x = 0.016 + 0.192 n
   * - M6, horizontal
     - every fourth track
     - over each slice
     - y = 0.016 + 0.256 n, inside the slice outlines

The M6 set is the same in both slice orientations, because the slice's
height is 0.032 um past a multiple of 0.256 um. On M7 the block's supply
lines take another third of the tracks and its signals the last third, so
the chip should expect no free M7 track besides the reserved ones. The
chip may route on the reserved tracks but must not drop vias from them into
the block. The hand-off abstracts leave exactly these tracks open (see
Hand-off views).

Clock trunks are kept on M6 and M7 in the top and on M5 and M6 in the
slices. The rules check of run r23 found no wire on a reserved track at
either level, but it found clock trunk wire below the trunk layers in both
(see Status).

Scan
----

The block has full scan with 40 chains, and no chain mixes clocks. Every
flop is a scan flop except the synchronizer stages. The chains invert the
data at every flop, since the kit's scan flops have only an inverted
output, so a pattern leaves a chain inverted when the chain's length is
odd.

.. list-table:: Scan chains (stitch reports of run r23)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops each
   * - 4i to 4i + 3
     - the four chains of slice i
     - sclk
     - 731 or 732
   * - 32 to 38
     - the top's own
     - sclk
     - 779 or 780
   * - 39
     - the top's own
     - hclk
     - 102

In shift mode ``scan_en`` and ``scan_mode`` are high and both clocks run at
100 MHz. ``scan_en`` is also the test enable of every clock gate. With
``scan_mode`` high the reset pins drive the internal resets directly, so
the tester controls both resets without the synchronizer delay, and the
ports and ``irq`` go quiet two edges earlier than in functional mode. The
longest chain takes 7.8 us to load. Only shift is a timed test mode. A
capture cycle, with ``scan_en`` low and ``scan_mode`` high, has no timing
mode of its own. In run r23 all 40 chains shifted in a gate-level
simulation of the final netlists.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final
databases into ``build/handoff/swz_slice`` and ``build/handoff/swz_top``,
reads each view back, and lists every file in ``build/handoff/MANIFEST.tsv``.
The views are built and never committed. In the table, ``LEVEL`` is
``swz_slice`` or ``swz_top``, ``MODE`` is ``func`` or ``shift``, and
``CORNER`` is ``ss``, ``tt`` or ``ff``.

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``LEVEL.gds``
     - The flow's ``final.gds``. The top's GDS holds the layout of its
       eight slices. The kit has no GDS of its SRAMs, so their three cells
       are empty.
   * - abstract
     - ``LEVEL.lef``
     - Every pin, ``VDD`` and ``VSS``, and an obstruction over the block
       on each layer that it uses (``write_abstract_lef
       -bloat_occupied_layers``), except on the tracks kept for chip
       routing (see Routing over the block). Each of those tracks is left
       open over 0.096 um, which takes a minimum-width wire on the track at
       minimum spacing, and the obstruction on its layer carries a design
       rule width of 0.032 um, so that a router spaces its wire from the
       obstruction as from the minimum-width lines under it and not as from
       one wide shape. The
       top's abstract opens the M7 tracks across the block and the M6
       tracks over each slice, and the slice's abstract its M6 tracks. The
       views stop with an error if any shape of the layout, the slices'
       own shapes included, lies in an opening. The slice's supply pins are
       its M6 lines. The top's database has no supply pins, so its abstract
       marks its M9 straps as ``VDD`` and ``VSS``, 44 straps each, under
       the bump columns given in Power.
   * - timing
     - ``LEVEL_MODE_CORNER.lib``
     - A timing model (``write_timing_model``) of each mode at each corner,
       each written in an OpenROAD session of its own, on the level's SPEF,
       and with no driving cell on any port. Each input's setup and hold
       check is a table over the pin's slew (0 to 600 ps) with the
       constraints' derate in it, and each input pin or bus carries
       ``max_transition : 320``, the kit cells' limit, which
       ``write_timing_model`` leaves out. The clock-to-output arcs are the late
       ones at SS and TT and the early ones at FF. Supply pins are
       ``pg_pin`` groups. The top's models contain the slice's hand-off
       model of the same mode and corner.
   * - timing pair
     - ``LEVEL_MODE_CORNER_early.lib``, ``LEVEL_MODE_CORNER_late.lib``
     - The same models with the early and with the late clock-to-output
       arcs, each from a session of its own, for a reader that loads the
       late one by ``read_liberty -max`` and the early one by
       ``read_liberty -min``. The half on the corner's own side (late at
       SS and TT, early at FF) equals the model above but for the
       library's name. The top's halves contain the slice's half of the
       same side.
   * - netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     - Without and with supply pins. Taps and fillers have no signal pin and
       no timing view, so both netlists leave them out, and the GDS holds
       them. The top's netlist instantiates ``swz_slice`` eight times.
   * - parasitics
     - ``LEVEL_CORNER.spef``
     - OpenROAD extraction of the final database with the platform's rules
       (``rcx_patterns.rules``) and the cut resistances of its
       ``setRC.tcl``. The rules hold one process corner, so the three files
       are one extraction with one checksum. Apart from its header, the
       SPEF is the same as the one that signoff extracts.
   * - constraints
     - ``LEVEL_MODE.sdc``
     - The mode's SDC under ``flow/sdc`` as the timer reads it on the
       routed block at SS (``write_sdc``), in ps and fF. It holds the
       clocks, uncertainty, case analysis, derates, loads, port budgets and
       exceptions, and no ``set_driving_cell``. Each port budget counts from
       the clock pin of one register of the block (``-reference_pin``), the
       one nearest the mean clock arrival, so this SDC applies to the
       netlist and not to the timing model. See the note on shift mode
       below before timing the netlist in shift.
   * - rules check
     - ``LEVEL_rules_check.txt``
     - The report of ``make slice-rules`` or ``make top-rules``. It is
       taken only if it names this level's database and is not older than
       it.

In shift mode the SDC holds ``scan_en`` at 1 by case analysis on the
port, and ``scan_en`` drives the test enable of every clock gate. OpenSTA
then disables the kit gate's unconditional CLK to GCLK arc in favour of
its falling-only arc under ``ENA + !ENA * SE``, so no rising edge reaches
the registers behind a gate, and they go untimed without a warning. The
shift models are written with the case value moved from the port to the
loads behind ``scan_en``'s buffers (the flops' SE pins and, at the top,
the slices' ``scan_en`` pins), and with the gates' SE pins left out of
timing, as ``flow/scripts/shift_clock_gates.tcl`` does. The hand-off SDC
keeps the case on the port. A chip-level OpenSTA run on the netlist in
shift mode needs the same step. Without it, the top's worst shift setup
at SS reads +812.3 ps instead of +219.7 ps (run r28), and the registers
behind the gates are not checked at all.

The manifest gives each file's size and SHA-256, the commit of the checkout
that built it (with ``+changes`` when the work tree differs from it), and
the flow's file that it comes from (``final.odb``, ``final.gds`` or the
rules report) with that file's SHA-256.

Rebuilding
~~~~~~~~~~

``make handoff`` first builds both levels to GDS. With ``HANDOFF_NO_DEPS=1``
it takes the final databases and rules reports as they stand, and the rules
check itself is never run by this target. Every step is a stage that is
skipped while its inputs are unchanged, and its log is under
``build/handoff/run/LEVEL/logs``. On the databases of run r18,
``make handoff HANDOFF_NO_DEPS=1 -j4 THREADS=1`` took 5 minutes, and a
second run with nothing changed took 7 s.

.. code-block:: sh

   make handoff HANDOFF_NO_DEPS=1 -j4 THREADS=1
   make handoff-cases

``make handoff-cases`` makes bad copies of the slice's views (a LEF cut
short, a LEF whose M6 obstruction covers the whole outline as
``write_abstract_lef`` writes it, one whose M6 obstruction comes 2 nm into
the spacing of a reserved track, one without its M6 obstruction, a SPEF
left out, a SPEF without one net, a timing model cut short, the SS pair's
halves swapped, its early half replaced by the late one, and shift models
without their timing arcs), and each must be rejected by the read-back.
``make signoff`` runs it after ``make handoff``.

Read-back
~~~~~~~~~

Each view is read back once, and the target fails on a view that is
missing, cannot be read or gives a warning that is not expected. The timing
figures are worst setup and hold slack per clock, from each group of input
ports and to each group of output ports (``req``, ``l2``, ``axi`` and so on),
at SS in each mode. The reference figures come from OpenROAD timing the
final database with the same SPEF and SDC. For the top, the reference and
the netlist read-backs both take the slices' SS pair (late half by
``-max``, early half by ``-min``). The reports are in
``build/handoff/readback``.

.. list-table:: Read-back of each level
   :header-rows: 1

   * - Views
     - Read by
     - Held to
     - Tolerance
   * - LEF and GDS
     - KLayout
     - LEF pins equal to the ports of the netlist with supplies, ``VDD``,
       ``VSS`` and obstructions present, and the GDS with one top cell of
       the LEF's outline. In the top's GDS, eight ``swz_slice`` instances
       and a slice cell equal to the slice's own GDS.
     - exact
   * - LEF
     - OpenROAD, with the level's database
     - No obstruction or pin closer to a minimum-width wire on a reserved
       track than the spacing table allows, an obstruction counting at its
       design rule width, and every shape of the layout on the reserved
       layers under the abstract's obstructions. At the top the
       slices' tracks and shapes are taken from the slice's database.
     - exact
   * - netlist, SS SPEF, SDC
     - OpenSTA, the netlist on its own
     - The reference figures, and the count of drivers left without
       parasitics. The TT and FF SPEF annotate the same nets as SS.
     - 0.01 ps
   * - netlist, SS SPEF, SDC
     - OpenSTA, inside a wrapper
     - The reference figures.
     - 25 ps
   * - SS timing model
     - OpenSTA, inside a wrapper
     - Reference figures taken with the SDC's port constraints only, that is
       without the reference pins, the derates and the exceptions on inner
       objects. Input setup and hold, and output setup, are compared.
     - 1 ps
   * - SS timing pair
     - OpenSTA, inside a wrapper, the late half by ``-max`` and the early
       half by ``-min``
     - As for the SS timing model, with output hold compared too.
     - 1 ps
   * - TT and FF timing models
     - OpenSTA
     - The level's cell with every port of the netlist.
     - exact
   * - SS timing model in shift
     - OpenSTA
     - An arc on every pin that has one in the SS model in func.
     - exact
   * - each half of the pair on the corner's own side
     - ``diff``
     - The corner's timing model but for the library's name.
     - exact
   * - netlist with supplies
     - OpenSTA
     - Every instance on ``VDD`` and ``VSS``, except the SRAMs, whose kit
       timing views have no supply pins.
     - exact

In a wrapper, OpenSTA attaches a port net's parasitics to the block's pin
and not to the wrapper's port, so the read-back moves the SPEF to the
wrapper's level first and the port nets keep their wires. Without that,
run r22's read-back of the top read setup from the ``axi`` inputs 27.6 ps
better and to the ``axi`` outputs 25.3 ps worse than the top's own timing,
because the clock port's wire (27.5 fF) was lost and the port budgets'
reference register read 32.6 ps early (runs/s9_boundary_views.rst). With
the SPEF moved, every read-back of both levels passes in run r23, and the
top's wrapper is within its 25 ps tolerance on all 32 figures of each mode.

Two limits of the timing models matter to the chip. The first is that
each model holds one clock-to-output delay per output, the late one at SS
and TT and the early one at FF. On a model alone, hold at the block's
outputs at SS and TT and setup from them at FF therefore read optimistic.
In run r23 the slice's SS model read hold from its outputs up to 64.5 ps
too optimistic, and its FF model read setup up to 45.3 ps too optimistic.
The pair of each corner removes this when the late half is read by
``read_liberty -max`` and the early half by ``read_liberty -min``. On the
pair, the top's read-back at SS compares output hold too, within 1 ps
(runs/s11_view_pair.rst on run r23's databases, and run r25).

The second limit is that the bound on ``srst_n`` and ``hrst_n`` in
functional mode ignores clock latency. The models' arcs are taken from the
clock pin and cannot express it, so the chip must keep those two exceptions
from the hand-off SDC. The models have no driving cell at any input pin,
and the chip adds its own driver.

Run r22's slice views were written with scalar input checks, without the
derate and at zero slew, and our boundary check found them up to 78.8 ps
optimistic at SS on 1,707 setup endpoints. With the tables above, in run
r23, one view per corner still left 1,795 setup and hold figures over
10 ps in functional mode. With the slice's pair, and the check's two
sessions counting the port budgets from the same register, all 3,293
endpoints across the slice pins agree with flat timing within 6.2 ps at SS
and FF in both modes on run r23's databases (runs/s11_view_pair.rst), and
within 6.8 ps in run r25 (runs/r25_release.rst).

What rests on estimates
-----------------------

The kit's SRAM models have a typical timing view only (218 ps clock to
output, 50 ps setup). The slice's constraints give their delays a 10%
derate both ways and their setup checks 10% more at every corner, so every
path through an SRAM is an estimate at SS and FF. Paths from the block's
ports end at port registers and do not pass through an SRAM.

The top's IR figure treats each slice as one lumped load at the middle of
its supply pins, and the slice's figure is measured separately and added.
A drop that depends on where inside a slice the current flows, seen from
the top's grid, is therefore not measured.

The top's sign-off timing uses the slice's Liberty view and not the flat
netlist. Our flat check of the same database reads the slice's pins later
than the views do, and still meets setup and hold (see Status).

The kit has no antenna rules and no LVS deck. The sign-off layout check
traced the GDS's metal to the cells' pins without extracting devices, and
the DRC deck ran on sampled windows of the die (234 of 1,170 at the top
and 36 of 90 in the slice), which were clean in run r23. There are 269,847
markers at the top and 12,080 in the slice in rules that the sign-off
command does not judge, because stock blocks break them too.

Status
------

Both levels are run r36's (runs/s21_feature_length.rst, runs/r36_release.rst),
laid out from an empty build folder at 70c4e03, with the grid stage that
runs the top's M8 straps to the outermost VIA78. Both levels pass the
sign-off command and their release bars, and the slice passes the rules
check. The block is not signed off, because the top's rules check fails
(6 trunk segments below M6). The README's table holds the measured results
against the targets, and each open item stands in ``signoff/pending`` with
its figure. These open items matter to the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Run r36
   * - clock trunk below the trunk layers
     - 6 segments (7.4 um) lie below M6 in the top, on four trunk nets, and
       none below M5 in the slice. The reserved tracks and the padding are
       clean at both levels.
   * - hand-off of release 1.0
     - Release 1.0 (run r29) has the replay queue that does not drain its
       backlog, the bridge that holds ``ahb_hreadyout`` low in reset,
       abstracts that cover the reserved tracks, and the bump columns
       every 20 um. r36's hand-off (102 files, checkout cb4fc3b) has none
       of these, and every read-back passes on it.
   * - slice timing views against flat timing
     - Closed. With the pair, every endpoint across slice pins agrees
       within 6.8 ps at SS and FF. A single view per corner, as the sign-off
       command reads it, keeps the one-arc limits given under Read-back.
