Session s13: the lanes' X2 stage held in the spine (F2), input hold margin
==========================================================================

The crossbar's transit into the lanes' port registers (design review
finding F2) was the top's worst setup path in the feed-buffer trial of
session s12 (runs/s12_top_rebuild.rst): -147.4 ps at SS after detailed
routing on ``u_crossbar.u_lane_2.u_port.in_data[60]_reg``. This session
found its cause in placement, changed the top's global placement stage,
and ran the top again from there on r26's slice (trials s13a and s13b,
``make top-gds THREADS=8`` in a clone whose build folder is a copy of
r26's). Run r27, ``make signoff`` from an empty build folder, started
with the fix at f59b780.

Cause
-----

``in_data[*]_reg`` are the lane's X2 data registers (``x2_data`` in
``swz_crossbar_lane``), which Yosys names after the port register's
inputs. The failing path starts at the port register's ready flop, goes
through the lane's arbiter and word select in the spine and ends at X2:

.. code-block:: text

   443.5   port_in_ready_reg/CLK          launch clock (propagated)
   569.0   place10446/Y                   ready leaves the south port row
   622.3   wire19152/A                    53.3 ps of wire to the spine
   ...                                    x2_take, round robin, grant
  1037.6   place8966/Y                    grant to 64 word-select gates
  1388.7   wire17949/Y                    word select done
  1470.8   in_data[60]_reg/D              82.1 ps of wire back to the port row
  1360.5   in_data[60]_reg/CLK            capture clock 367.4 ps, CRPR 23.1 ps
  -147.4   slack (VIOLATED)

(``12_eco_before_1.setup_slow.txt`` of the s12 trial, its first path.)
The data path of 1,027.3 ps is 725.1 ps of cells and 302.2 ps of wire. The
two crossings of the south slice row take 135.4 ps of that wire and
169.1 ps of repeaters (``place10446``, ``wire19152``, ``place8296``,
``wire17949``). The capture clock is 76.1 ps earlier than the launch
clock, 53.0 ps net of the reconvergence credit.

A query of the trial's clock tree database (``where.tcl`` below) put each
lane's X2 registers between the port row and the spine, spread from
y = 6.5 to 119 um, and their word selects at the spine's lower edge
(y = 100 to 106 um):

.. list-table::
   :header-rows: 1

   * - Lane
     - X2 registers, mean (um)
     - Word select, mean (um)
     - Ready flop (um)
   * - 0
     - (84.0, 55.4)
     - (144.8, 75.4)
     - (76.6, 6.8)
   * - 2
     - (187.8, 25.7)
     - (201.9, 101.8)
     - (172.4, 6.8)
   * - 6
     - (336.6, 14.6)
     - (309.5, 103.8)
     - (354.8, 6.5)

Fix
---

The global placement stage holds each lane's X2 stage (its 66 data
registers, its valid register and its clock gate, ``spine_hold_patterns``
in ``flow/config/top_place.tcl``) in the spine's lowest rows while
placement runs, as it already held the request ports' capture registers
in the north port row. The X2 stage's register-to-register path to the
port register then takes the crossing, with a whole cycle for it.

- **Trial s13a (e651af4), held under the lane's L2 pins.** The word
  selects stayed near the die's middle, between the eight X1 heads, so
  the X2 registers sat up to 120 um from them (lane 7: registers at
  x = 395.2 um, word select at 274.2 um). The arbitration path crossed the
  spine twice sideways instead. Stopped in the clock tree stage.
- **Trial s13b (f59b780), held under the word select.** A first global
  placement holds only the port row; the X2 stage's target x is then the
  mean x of the cells that drive its data registers, and placement runs
  again from the start with the X2 stage held there (lane 0 at 144.7 um to
  lane 6 at 310.4 um).

Before and after
----------------

Figures of the stage reports, SS, setup of ``sclk``:

.. list-table::
   :header-rows: 1

   * - Stage
     - s12 trial (599c9b5)
     - s13b (f59b780)
   * - Global placement, before repair (ideal clocks)
     - WNS -104.4 ps, TNS -4,768.4 ps
     - WNS -41.4 ps, TNS -226.7 ps
   * - Detailed placement (ideal clocks), worst lane endpoint
     - +7.4 ps (``u_lane_1.u_port.in_data[44]``)
     - +26.5 ps (``u_lane_1.u_port.in_data[16]``)
   * - Clock tree stage, after repair
     - WNS 0.0 ps; hold -63.3 ps SS, -74.3 ps FF; 41,274 instances
     - WNS -8.5 ps (``scan_in[28]`` into ``u_slice7``); hold -16.4 ps SS,
       -31.7 ps FF; 40,572 instances
   * - Global routing, before repair
     - WNS -399.1 ps, TNS -78,584.9 ps
     - WNS -186.7 ps, TNS -45,799.9 ps (``u_lane_2``'s X2)
   * - Global routing, after setup repair
     - -54.2 ps (``u_slice3/scan_in[2]``)
     - -29.0 ps (``u_slice3/scan_in[2]``)

At global routing before repair, lane 2's path is now cells and clock:
936.7 ps of cells and 130.6 ps of wire, and the capture clock is 65.2 ps earlier
than the launch (6.8 ps of credit).

After detailed routing, extracted (``12_eco_before_1`` of s13b, the ECO's
first look, before any of its repairs), setup at SS is -41.5 ps where the
s12 trial read -147.4 ps and r26 -97.0 ps. The ECO's first sizing pass
took it to -14.1 ps before s13b was stopped for the next fix. The worst
paths:

.. code-block:: text

   -41.5 u_crossbar.u_x1_5.read_pointer_reg -> u_crossbar.u_lane_7.u_port.in_data[37]_reg
   -32.9 scan_in[28] -> u_slice7
   -24.6 u_crossbar.u_x1_2.entry_valid[1]_reg -> u_crossbar.u_lane_1.u_port.in_data[14]_reg
   -21.3 u_miss_arbiter.ar_in_ready_reg -> axi_araddr[31]_reg
   -20.7 u_miss_arbiter.hold_valid[7]_reg -> u_fill_return.half_table[23]_reg

Hold at FF reads -12.2 ps (``u_slice3`` into ``u_miss_arbiter.g_hold[3].vpn[2]_reg``).

The X2 registers' clock
-----------------------

The worst path now runs from the X1 head of slice 5 across the spine to
lane 7's word select and X2 (one wire of 69.2 ps), and its capture clock
is 42.3 ps earlier than its launch clock (35.9 ps net of the
reconvergence credit). ``s13_spine_x2/x2_slack.tcl`` on s13b's routed
database with the extraction of the ECO's first round gives each lane's
X2 registers, setup at SS and hold at FF in the functional mode:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup into X2 (ps)
     - Setup out of X2 (ps)
     - Hold into X2, FF (ps)
     - Hold out of X2, FF (ps)
   * - 0
     - +0.3
     - +530.7
     - +87.1
     - +9.6
   * - 1
     - -24.6
     - +498.9
     - +71.6
     - +14.5
   * - 2
     - +33.1
     - +406.7
     - +60.4
     - +15.2
   * - 3
     - -1.9
     - +461.3
     - +51.4
     - +13.1
   * - 4
     - +61.4
     - +529.9
     - +30.1
     - +14.3
   * - 5
     - +4.7
     - +536.0
     - +50.1
     - +15.4
   * - 6
     - -23.0
     - +610.3
     - +92.4
     - +13.3
   * - 7
     - -41.5
     - +469.8
     - +66.0
     - +12.6

So the X2 stage can take its clock later: the clock tree stage puts three
trim buffers (``BUFx4_ASAP7_75t_SL``, about 15 ps each at SS) ahead of
each lane's X2 clock gate after the leaf trimming (913f370,
``x2_clock_pads``). Trial s13c runs the top again from its clock tree
stage with it.

Trial s13c (913f370 and 4ae45ef, the second adding the parasitics
estimate that the repair needs after the pads) ran from the clock tree
stage on s13b's placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - s13b (no pads)
     - s13c (three pads on each X2 clock gate)
   * - Clock tree stage, after repair
     - setup -8.5 ps SS; hold -16.4 ps SS, -31.7 ps FF; 40,572 instances
     - setup -5.5 ps SS; hold -48.5 ps SS, -43.8 ps FF (hold buffer cap
       reached, RSZ-0060); 40,598 instances
   * - Global routing, before repair
     - setup -186.7 ps, TNS -45,799.9 ps
     - setup -164.6 ps, TNS -20,403.3 ps
   * - Global routing, after setup repair
     - -29.0 ps
     - +0.05 ps
   * - Global routing, after hold repair
     - setup -70.9 ps SS; hold -4.9 ps FF; 2,936 hold buffers; 46,205
       instances
     - setup -69.9 ps SS; hold +0.5 ps FF; 4,307 hold buffers; 47,586
       instances

With the pads, the worst setup path before the global routing stage's
repair is no longer a lane's: it is the AXI read-address port's ready
flop through the miss arbiter (``u_miss_arbiter.ar_in_ready_reg`` to
``u_miss_arbiter.u_port.spare_data[36]_reg``, -164.6 ps). After the hold
repair it is ``u_miss_arbiter.hold_valid[7]_reg`` into
``u_fill_return.half_table[27]_reg`` (-69.9 ps). The pads cost hold
buffers: most of the new hold misses at the clock tree stage are scan
inputs of X2 registers whose chain neighbours keep the earlier clock
(``u_registers.u_fault_queue.entries[74]_reg`` into
``u_crossbar.u_lane_0.u_port.in_data[30]_reg/SI``, -48.5 ps at SS).

s13c to GDS
-----------

s13c ran on through detailed routing, the ECO and the trunk repair to
GDS (``make top-gds``, then ``make top-sources`` for the sign-off
command's bump sources). Figures of its stage reports:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - After detailed routing (the ECO's first look)
     - -38.0 (``u_miss_arbiter.hold_valid[7]_reg`` into
       ``u_fill_return.half_table[95]_reg``)
     - +0.8
   * - ECO round 1, before its routing
     - +20.2
     - +15.0
   * - ECO round 1, routed (after a stop on DRT-1231 and the clearing of
       36,457 signal nets' wires)
     - +9.8
     - +9.5
   * - ECO round 2, before its routing
     - +20.3
     - +15.0
   * - Final timing (``12_sta``, func)
     - +19.9
     - +0.9 (shift: +15.2)

No lane's X2 register is among the 200 worst setup endpoints after
detailed routing. The ECO's routing left 0 violations in both rounds,
and the trunk repair spliced 18 nets. The top has 39,433 logic cells
after the ECO (r27: 38,267), so about 48,900 placed instances with the
9,504 taps, +7.3% from the plan.

s13c under the sign-off command
-------------------------------

``signoff run signoff/swz_top.toml --out build/signoff/swz_top_s13c`` on
s13c's GDS (20:37 to 21:06; the slice's sign-off result in that build
folder is r26's, on the same slice): **SIGNOFF FAIL**, on electrical and
clocks, 29 checks pass.

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst u_request4.spare_data[9]_reg/SE 0.3305 ns (at most 0.32), slice_req_data[300]_reg/SE 0.3305 ns (at most 0.32)
   fail slew/shift/SS: 17 pins over; worst u_request4.spare_data[9]_reg/SE 0.3305 ns (at most 0.32), slice_req_data[300]_reg/SE 0.3305 ns (at most 0.32)
   fail port_skew/func/SS/sclk: 0.058933 ns (at most 0.05), u_fill_return.beat_id[0]_reg/CLK at 0.4261, mean 0.3671; 3 of 1855 port registers over

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r27, no pads
     - s13c, pads
   * - Setup, func, SS / TT / FF (ps)
     - +17.3 / +131.2 / +198.7
     - +4.7 / +128.7 / +197.6
   * - Hold, SS / TT / FF (ps)
     - +29.6 / +20.7 / +12.3
     - +37.2 / +22.4 / +14.7
   * - Port skew at SS (ps)
     - 78.7
     - 58.9
   * - Pins over slew
     - 0
     - 17 (scan enable, 330.5 ps)
   * - Placed cells (signoff)
     - 38,382
     - 39,548

The pads helped the ECO's first look and the global routing stage, but
r27's ECO closed the lanes' paths without them, and on the sign-off
command's figures s13c is behind r27 on setup and slew and carries about
1,200 more cells. The pads were taken out again (cc770bd); the
port-register feed of the clock tree stage (e14bc33, e86c401) stays. Its
first trial beyond the clock tree stage, s13d (on r27's placement, with
the pads still in), ended its global routing stage at setup -62.9 ps at SS
and hold -7.6 ps at FF with 47,514 instances (s13c: -69.9 ps, +0.5 ps,
47,586), and was in detailed routing when this record was written.

Hold margin at the top's ECO
----------------------------

After the trunk repair, r26's preview missed hold at FF on 39 endpoints in
func (worst -5.1 ps in the flow), and every one was a path from an input
port (``axi_r*`` into ``u_fill_return``, ``req*_data`` into the request
buffers' spare entries). Its ECO had repaired hold with a 20 ps margin on
every path, which put the top at 52,215 placed instances, 14.5% over its
plan. The input ports' budgets are counted from one reference register's
clock pin, while each capture register's clock moves on its own with the
ECO's routing and the trunk repair.

80b6220 sets the top ECO's hold margin to 15 ps and gives paths from input
ports 15 ps more, as a minimum delay on them in the sessions that repair
hold. In r27 (runs/r27_release.rst) hold at FF is +12.3 ps in both the
flow's final timing and the sign-off command, and the top has 47,886
placed instances, +5.0% from its plan.
