Top setup at SS: the crossbar transit
=====================================

Run r18 left the top at -43.5 ps setup at SS, on the crossbar's transit
from ``u_crossbar.u_x1_4.entry_valid[1]`` to
``u_crossbar.u_lane_6.u_port.in_data[48]``, after the timing ECO's sizing
(-124.8 ps in r17). We split that path into wire, cells and clock, on r18's
routed top with the corrected slice view (see the boundary view record of
r19), and followed it back through the stages.

The path
--------

.. list-table:: ``u_x1_4.entry_valid[1]`` to ``u_lane_6.u_port.in_data[48]``, r18 routed, SS
   :header-rows: 1

   * - Part
     - ps
   * - launch clock, late (sclk port, eleven delay buffers, register tree)
     - 434.5
   * - register clock to output and 18 cells
     - 687.2
   * - wire (four long spine nets: 67.1, 92.0, 41.8 and 30.3 ps, and short ones)
     - 235.5
   * - capture clock, early (sclk port, gate tree, ``u_lane_6.u_x2_gate``)
     - 375.1
   * - uncertainty, less reconvergence credit
     - 23.6
   * - setup time
     - 37.8
   * - slack
     - -43.5

X1 of slice 4 sits at x = 132 um and the lane 6 port at x = 327 um, about
two and a half column pitches apart, which sets the wire. The X1 registers
are drawn towards the spine's centre by their eight lanes, so X1 of slice
4 is 70 um east of its slice's centre.

The clock part is the larger surprise. The launch register hangs on the
tree builder's register tree, behind the eleven delay buffers that level it
with the slices, and the capture register on the gate tree, which leaves
the port directly. The two paths part at the ``sclk`` port, so the
reconvergence credit is 6.4 ps, and the 5% derates on about 410 ps of
unshared clock path each side cost about 40 ps. Without derates the
capture register comes 19 ps before the launch register.

Through the stages the same path read:

.. list-table:: setup WNS at SS by stage, r18
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Parasitics
   * - clock tree, after repair
     - +1.2 (this path +13.9)
     - placement
   * - global routing, before repair
     - -248.3
     - first routes
   * - global routing, after repair and second routing
     - -109.7
     - second routes
   * - routed, before the ECO
     - -115.5
     - extraction
   * - ECO, after sizing
     - -38.5
     - extraction
   * - routed after the ECO (signoff)
     - -43.5
     - extraction

The repair on the first routes reached -67.4 ps with 9 endpoints left and
lost 42 ps again on the second routing, which the repair never saw.

What this run changes, and what it does not
-------------------------------------------

- Six leaf-trim rounds at the tree stage, in place of three. On r18's
  placement the sixth round still padded 19 leaves, and the two capture
  registers above kept their arrivals (393.6 and 381.6 ps at the tree
  stage), since their leaves' means are within the 15 ps window. Setup at
  the tree stage was unchanged at +1.2 ps. This does not close the path.
- The ECO's setup sizing now runs with SS alone loaded (see the hold
  record of r19).

Result in r19
-------------

With the corrected slice views, the slew margins and the six trim rounds,
the top read -7.5 ps at the tree stage, -99.6 ps after global routing
(-109.7 in r18) and -75.2 ps before the ECO (-115.5). The ECO's sizing
reached +3.0 ps before routing, and the routed top read -68.1 ps in the
flow (the same transit, ``u_x1_4.entry_valid[0]`` into
``u_lane_6.u_port.in_data[34]``) and -86.4 ps in signoff, on
``req5_valid`` into ``u_request5.u_main_gate``'s enable, a port path that
starts at the mean clock arrival (462 ps) and ends at a clock gate that the
gate tree clocks at 285 ps. Why 71 ps were lost between the ECO's reading
and the routed extraction, against 5 ps in r18, was not read.

Left open, with the next steps that the figures point at: the transit
needs either a register in the spine (hit latency 12 to 13 cycles, an
architecture change with its own review), or a clock structure in which
the gate tree and the register tree share most of their path, so that the
derates cancel; the request ports' clock gates need their clock later or
their enable registered; and a repair on the second routes would stop the
loss between repair and routing. This class has had one attempt (the trim
rounds) and stays in ``signoff/pending``.
