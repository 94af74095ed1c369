Routed slice under the full sign-off run
========================================

The slice was rebuilt from synthesis with the two constant address-generator
bits taken out of the registers, a buffer on every switching port, and the
final report reading its SPEF back for each corner (6b08276). It routed with
no router violation, and the whole sign-off command was run on it::

   signoff run signoff/swz_slice.toml --out build/lead_so/slice_r10

The run took 14 minutes. SIGNOFF FAIL, with 24 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - pass on every pin and port; failed only because the two pending rows
       of r09 matched nothing any more, so they were removed
   * - slack
     - pass: setup +29.7 ps, hold +4.0 ps
   * - mutants
     - fail: 24 of 30 caught (80%, at least 85), six survivors in the
       address generator, the miss table and a clock gate
   * - ir
     - fail: VDD 3.16% (22.1 mV), VSS 2.88%, both at the descriptor SRAM
       ``u_request_buffer.u_descriptor_b.u_ram``, against 0.6%
   * - record
     - error: no row in ``runs/signoff.csv`` yet
   * - drc, lvs, equiv, rtl, gatesim, power, coverage, bench, crossings
     - pass (power 36.9 mW; coverage 99.7% lines)

The flow's final report now agrees with signoff (setup +29.7 ps, hold +4.0 ps
in both), but it shows the tree at 200.5 to 270.9 ps from the slice pin at
SS, over the slice's 250 ps share. The earlier figure of 143 to 207 ps came
from the old report, whose extraction reached only the first corner.

IR. The descriptor SRAMs are 6.1 um wide, and only one VDD strap of the
core's 5.4 um pitch crossed each. Its current went through that strap and
two M5-M6 crossings, while the cells around it dropped under 5 mV.

Fixes carried into the next runs:

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - tree in LVT, 271 ps at SS
     - clock buffers and gates in SLVT (r11)
   * - one strap over a narrow SRAM
     - M5 straps over each macro, a 0.216 um pair every 1.296 um, clear of
       the pin edge (r12)
   * - six mutant survivors
     - new bench phases, see the mutants row of the README
