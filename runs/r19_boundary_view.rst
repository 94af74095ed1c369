Slice timing view against flat timing
=====================================

Flat timing of run r18 read -97.4 ps at SS from ``u_slice0``'s
``core_reset`` register, through the ``flt_valid`` gate, into
``u_registers.u_fault_queue.record_vpn[27]``. The top's signoff run on the
slice's timing view never showed that path. We read it three ways on r18's
databases: the top on the view, the slice alone in sta on signoff's SPEF,
and the view written again in sta.

Cause
-----

The slice's own timing of the path, alone at SS on signoff's extraction,
put ``flt_valid`` at 517.6 ps after the clock pin (falling), 499.2 ps
rising. The view's ``sclk`` to ``flt_valid`` arc gave 333.7 ps at 5.76 fF.
The view had no wire on any net. ``flow/scripts/abstract.tcl`` ran
``extract_parasitics`` and then ``write_timing_model`` in the same session,
and the extraction never reached the timer::

    Found 22267 unannotated drivers.
    Net _00074_                      (core_reset_reg/QN)
     Wire capacitance: 0.00

So every arc of every view (SS, TT and FF) was written with pin loads only.
The path's clock latency inside the slice (148 ps against 188 ps), the
register's clock to output and the inverter and NOR behind it were all
short, by 141 ps on this arc. The same session with ``write_spef`` and
``read_spef`` after the extraction annotates all but 203 drivers (SRAM
outputs that drive nothing and the tree's dummy loads) and gives 474.9 ps
on the arc.

The worst flat path also hung off the slice-wide reset flop, whose output
reaches the whole slice, so the ``req_ready``, ``out_valid``,
``miss_valid`` and ``flt_valid`` gates waited on a far placed register.

Fix
---

- ``flow/scripts/abstract.tcl`` writes the extraction to a SPEF and reads
  it back before the timing model, and stops (FLW-110, FLW-111) if the
  annotation report is missing or more than 2% of drivers are left
  without parasitics (d1939ea).
- The four port gates take a flop of their own, ``ports_enabled``, loaded
  with ``srst_n``. It holds the complement of the internal reset, so
  synthesis keeps it apart; with ``(* keep *)`` on a copy of the same
  polarity, Yosys merged the two flops and kept only the marked one. The
  testbench's ``reset_sclk``, ``reset_hclk``, ``reset_both`` and
  ``workload`` tests pass on the changed RTL.

Before and after, on r18's routed databases at SS
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Reading
     - ``flt_valid`` arc at 5.76 fF
     - path into ``record_vpn[27]``
   * - view of r18 (no wire loads), top on the view
     - 333.7 ps
     - +62.1 ps
   * - view written again with the SPEF read back, top on the view
     - 474.9 ps
     - -92.4 ps
   * - flat timing (own check)
     - 
     - -97.4 ps

With the corrected view the top on the view reads the path 5.0 ps better
than flat timing. Over all arcs, the corrected view differs from a view
that sta writes from signoff's SPEF by at most 15.0 ps (clock to output
arcs, later in sta) and 0 ps on the setup and hold checks. The top on the
corrected SS view has 158 failing endpoints and -92.4 ps WNS, against 156
and -43.5 ps on r18's view.

In run r19 the rebuilt slice's views were written this way. Flat timing of
r19 reads -26.1 ps at SS on the worst path across slice pins (scan_in[28]
into ``u_slice7``), and the ``flt_valid`` path is gone. The boundary check
(``make check-boundary``, tolerance 10 ps) compares all 3,293 endpoints
reached across slice pins:

.. list-table:: run r19, func (shift gives the same)
   :header-rows: 1

   * - Corner
     - worst setup difference
     - worst hold difference
   * - SS
     - +89.2 ps at ``u_slice4/req_data[45]``
     - +67.6 ps at ``u_registers.u_fault_queue.record_valid_reg/D``
   * - FF
     - +62.9 ps at ``u_slice7/scan_in[0]``
     - +30.0 ps at ``req1_ready_reg/D``

Setup out of the slices agrees within the tolerance. Setup into them
differs by what the pin's slew does to the view's setup check, which is a
single value, and hold differs because each output pin has one clock to
output table, the late one. So the check fails, and hold across slice pins
is judged by flat timing alone.
