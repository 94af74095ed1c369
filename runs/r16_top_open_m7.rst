Top, second full pass: open M7 at global routing, trunk first, SLVT tree
========================================================================

Run r15 left the top with 82,286 global-route overflow, 1,210 router
violations and hold misses of -143 ps (SS) and -98 ps (FF). This run reads
why and changes the top's clock tree and routing stages only (d197b72),
from the placement of r15 (``make -o slice-abstract top-gds top-sources``,
eight threads).

What was read
-------------

- The congestion markers of r15 lay over the slices, at gcells of zero
  capacity, across the whole width of the die. The router's resource table
  gave M7 406,231 track crossings before derating, where a third of the M7
  tracks (about 990,000 crossings) is free of the reserved tracks and the
  supply lines. The router counts a minimum-width obstruction on a reserved
  track as blocking the tracks beside it too; since every free M7 track is
  beside a reserved one, it saw almost no M7 over the slices, and every
  wire that crossed a slice overflowed on M3.
- With the reserved-track obstructions taken off before global routing
  (an experiment on the clock tree checkpoint of r15, build folder outside
  the flow), M7 had 858,523 crossings, and routing ended without overflow
  after 8 congestion iterations in 1.6 minutes. Keeping the trunk's
  double-spacing rule in the same experiment made the router drop it net
  by net (GRT-0273) and run past 50 iterations; that run was stopped.
- Clock arrivals at SS before repair, on the placement of r15: in LVT the
  sclk registers came at 430 to 600 ps (mean 520), while the slices'
  registers (pin plus the views' 109 to 164 ps) came at 385 to 458. The
  tree builder's delay buffers (delaybuf_*) balance the clock gates' trunk
  against the slowest branch. In SLVT the top's registers came at 400 to
  525 ps (mean 465). With -no_insertion_delay the mean fell to 386 ps but
  the spread grew to 250 to 550 ps, so it was not taken.

Changes
-------

- Global routing: the reserved M7 tracks are set aside while the router
  plans and put back, as they were, before any wire is drawn; 30
  congestion iterations, and overflow stops the stage.
- The trunk nets (those that the tree stage gave the trunk rule) are routed
  in detail first, with M2 to M5 blocked outside 0.27 um windows around
  their pins, as in the slice (flow/scripts/trunk_route.tcl). The
  double-spacing rule stays off at the top.
- Detailed routing runs up to 64 passes.
- SLVT clock buffers and gates; hold buffers capped at 10% (5% in r15).

Results (flow reports, routed top extracted per corner)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - global-route overflow
     - 82,286
     - 0
   * - detailed-route violations
     - 1,210 (3 passes)
     - 0
   * - setup WNS / TNS, SS
     - -228.0 ps / -54.1 ns
     - -247.0 ps / -49.3 ns
   * - setup WNS, FF
     - +161.0 ps
     - +62.0 ps
   * - hold WNS / TNS, SS
     - -143.4 ps / -20.9 ns
     - -52.0 ps / -1.0 ns
   * - hold WNS / TNS, FF
     - -97.8 ps / -25.1 ns
     - -58.8 ps / -12.9 ns
   * - insertion at SS, slice clock pins
     - 265.7 to 301.8 ps
     - 252.5 to 284.7 ps
   * - insertion at SS, top flops (sclk and hclk)
     - 148.2 to 597.8 ps
     - 127.5 to 553.7 ps
   * - rules check: trunk below M6 / padding / reserved tracks
     - 238 segments (205.9 um) / 0 / 0
     - 71 segments (40.7 um) / 0 / 0
   * - instances before fill (logic cells), SLVT
     - 41,482 (31,969), 2.5%
     - 43,928 (34,415), 5.6%

Excerpts: runs/excerpts/swz_top_r16_flow.txt.

What remains
------------

Setup at SS is lost on long wires that the placement estimate did not
show: at the clock tree stage WNS was -21 ps, at global routing -307 ps, on
paths such as u_miss_arbiter.hold_valid[7] to the miss port's spare
register, where one net of 46.6 fF takes 191 ps. The top has no repair
after global routing, since a route took 30 minutes in r15; it now takes
under two, so a repair and second route after global routing, as in the
slice, is the next change. The hold repair stopped at its cap (3,658
buffers), and the remaining hold misses are left for that same repair.
