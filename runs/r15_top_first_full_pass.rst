Top, first full pass to GDS
===========================

The top was taken from its placement through scan stitching, the clock
tree, global and detailed routing, fill and GDS with the stages of ca483fa
to d57ae18, at eight threads, on the slice of r12's grid (``make -o
slice-abstract -o top-cts top-gds top-sources``). Its clock tree stage
(9_cts) ran on the slice views of r12; global routing onward read the final
slice views of 4addf8d. Figures are the flow's own reports, with the routed
top's own extraction read for each corner (``reports/12_sta.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS, SS
     - -228.0 ps / -54,123 ps
   * - setup WNS, FF
     - +161.0 ps
   * - hold WNS / TNS, SS
     - -143.4 ps / -20,896 ps
   * - hold WNS / TNS, FF
     - -97.8 ps / -25,125 ps
   * - insertion at SS, top flops (9_cts and 10_grt estimates)
     - 157.6 to 609.6 ps
   * - insertion at SS, slice clock pins
     - 265.7 to 301.8 ps
   * - global-route overflow
     - 82,286 (72,273 on M3, 7,133 on M5)
   * - detailed-route violations after 3 passes
     - 1,210
   * - antenna (flow check)
     - 0 (the kit has no antenna rules)
   * - instances, before fill
     - 41,482 (31,969 logic), SLVT 2.5% of logic
   * - utilization, die
     - 63.2%, 448.4 x 254.1 um

Global routing first ran with 20 congestion iterations and the trunk's
double-spacing rule: the router dropped the rule net by net and restarted
its iterations, over ten rounds in 40 minutes, and was stopped. The pass
that was kept removes the rule, stops after two iterations and leaves the
overflow; detailed routing stops after three passes. The hold repair was
capped at 5% of the instances and stopped there (RSZ-0060) with 1,829
buffers.

Cause, as far as it was read. Over the slices the top can use only M7, and
a third of its tracks are reserved and a third carry the supply landings,
so every wire that passes a slice crowds into the 11 um channels; the
vertical overflow on M3 sits there. The hold misses are on the request
ports into the slices and on scan SI pins between clock groups: the top's
port registers are clocked far from the mean arrival that the slices'
views imply (top flops spread over 450 ps at SS). Setup at SS is lost on
the same crowded wires. Supply landings that leave M7 tracks open over the
slices, and port registers balanced to the slices' clock arrival, are the
next changes.

signoff runs on this top were started at the end of the session (``signoff
run signoff/swz_top.toml`` into build/signoff/swz_top, and one without drc,
lvs and the function checks into build/lead_so/top_fast); their state at
landing is in the closing note and the README.
