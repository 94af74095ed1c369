Slice clock tree in SLVT, M5 straps over the macros
===================================================

Two changes came out of r10. Both runs are the committed slice flow from
synthesis to GDS at four threads.

r11 builds the clock tree from SLVT buffers and clock gates
(``flow/config/cts.tcl``), in a copy of the build folder. r12 adds M5 straps
of the macros' own over each SRAM (a 0.216 um VDD and VSS pair every
1.296 um, 1 um clear of the pin edge) on top of r11, and ran in full under
the sign-off command (``--out build/lead_so/slice_r12``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (LVT tree)
     - r11 (SLVT tree)
     - r12 (SLVT tree, macro straps)
   * - insertion at SS, flops (flow report after routing)
     - 200.5 to 251.3 ps
     - 158.5 to 210.3 ps
     - 172.6 to 218.3 ps
   * - insertion at SS, SRAM clock pins
     - 251.2 to 270.9 ps
     - 199.4 to 216.5 ps
     - 211.4 to 236.0 ps
   * - setup at SS / hold at FF (flow)
     - +29.7 / +4.0 ps
     - +14.6 / +2.8 ps
     - -0.4 / +1.5 ps
   * - signoff ir, VDD / VSS
     - 3.16% / 2.88%
     - not run
     - 0.94% / 0.90%
   * - signoff slack
     - pass
     - not run
     - fail, one endpoint at -0.445 ps (fill_slot to a valid bit of way 0)
   * - signoff mutants
     - 80%
     - not run
     - pass, 26 of 30 (86.7%) with the bench of 714fc73

The SLVT tree took 40 to 55 ps off the insertion, so the slice now fits its
250 ps share. The straps over the SRAMs cut the drop by two thirds but leave
it above 0.6%: the worst point is still the 6.1 um wide descriptor SRAMs,
whose current reaches the slice's M6 supply lines through only two M5-M6
crossings on each strap, as the lines were 5.12 um apart. The next run puts
the M6 line pairs 1.28 um apart and the macro straps 0.864 um apart.

The -0.4 ps setup miss is mended by a new ECO stage on the routed database
(``flow/scripts/eco.sh``): repair on the block's own extraction, legalizing
only the new and resized cells, and rerouting the nets on them. On r12's
routed database it resized 2 cells, added 11 hold buffers and rerouted 26
nets with no router violation, and read setup +10.8 ps at SS and hold
+6.2 ps at FF. Its first version extracted in the same session as the
repair, which dropped the router's patches, and detailed routing then found
386,936 violations; extraction now runs in a session of its own.

Mutant survivors. Four of the 30 slice mutants survive the bench of 714fc73,
and we found no test that can catch them:

- A bit of the level constant in the mip page count at level 9 only counts
  when a mip's excess is 10 or more, which needs a texel size whose requests
  are range errors, and a range error's page is never used.
- Two mutants let a second MSHR be chosen for release in the same cycle, but
  at most one MSHR can be releasable in a cycle, since only one queue head
  leaves per cycle.
- An inverted clock on MSHR 1's VPN gate loads the same S7 page half a cycle
  early in zero-delay simulation; the early value shows only in a fault
  record for a fill to a free MSHR, which the AXI protocol rules out.

The first two were proved with SBY (k-induction) on copies of the RTL with
assertions, each proof also seen failing when its bound was weakened; those
copies were kept in the build folder and are not part of the repository.
The third is an argument only.
