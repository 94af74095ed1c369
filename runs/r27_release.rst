Run r27: make signoff from an empty build folder at f59b780
===========================================================

``make signoff THREADS=8`` in a fresh clone of f59b780 with ``build``
pointing at a new, empty folder, started at 16:33 on 26 December and
pinned to 7 cores. The clone was not touched while it ran. The commit
carries the fixes of session s13 that had been judged by then
(runs/s13_spine_x2.rst): each lane's X2 stage held in the spine under
its word select, and the top ECO's hold margin of 15 ps with 15 ps more
on paths from input ports. It does not carry the X2 clock pads, the
port-register feed of the clock tree stage or the hand-off fix, which
came later.

Steps
-----

``scripts/signoff.sh`` ran every step; ``build/release/*.result``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - slice_flow
     - pass
     - 1,835
   * - slice_signoff
     - pass, SIGNOFF PASS (28 passed)
     - 507
   * - slice_rules
     - FAIL: 4 trunk segments (2.706 um) below M5
     - 7
   * - top_flow
     - pass
     - 8,957
   * - top_signoff
     - FAIL: **clocks** (port skew); 29 passed
     - 1,814
   * - top_rules
     - FAIL: 27 trunk segments (10.375 um) below M6; padding 0, tracks 0
     - 71
   * - handoff
     - FAIL: FLW-0102, ``swz_slice_func_ss.lib has no supply pin VDD``
     - 45
   * - handoff_cases
     - pass
     - 44
   * - gates
     - pass
     - 294
   * - rules_cases
     - pass
     - 69
   * - proofs
     - pass
     - 85

Figures
-------

From ``build/signoff/NAME/report.json`` of each level (sign-off command
1.6d):

.. list-table::
   :header-rows: 1

   * - Figure
     - swz_slice
     - swz_top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks)
   * - Setup, func, SS / TT / FF (ps)
     - +6.7 / +239.0 / +295.5
     - +17.3 / +131.2 / +198.7
   * - Setup, shift, SS (ps)
     - +4,934.8
     - +212.0
   * - Hold, func and shift, SS / TT / FF (ps)
     - +25.5 / +13.7 / +2.9
     - +29.6 / +20.7 / +12.3
   * - Port skew (ps, limit 50)
     - 12.1
     - **78.7** at SS, 66.0 at TT, 58.7 at FF
   * - Clock-pin slew (ps)
     - 28.9
     - 46.7
   * - Static IR drop
     - 0.95% (6.6 mV)
     - 1.78% (12.4 mV)
   * - Placed cells (signoff)
     - 21,771
     - 38,382
   * - Die area (um2)
     - 8,251.1
     - 114,171.2

The top's setup and hold are met in every mode and corner, for the first
time since run r23. The only failing check is port skew at each corner:

.. code-block:: text

   fail port_skew/func/SS/sclk: 0.078706 ns (at most 0.05), u_fill_return.beat_id[0]_reg/CLK at 0.4439, mean 0.3652; 4 of 1855 port registers over
   fail port_skew/func/TT/sclk: 0.065991 ns (at most 0.05), u_fill_return.beat_id[0]_reg/CLK at 0.3476, mean 0.2816; 3 of 1855 port registers over
   fail port_skew/func/FF/sclk: 0.058715 ns (at most 0.05), u_fill_return.beat_id[0]_reg/CLK at 0.2963, mean 0.2376; 2 of 1855 port registers over

Own size check (``make check-sizes`` inside ``check-targets``): the
slice has 23,039 placed instances (+0.2% from its plan of 23,000), the
top 47,886 (38,382 cells and 9,504 taps, +5.0% from 45,600), and the
design 232,198 (+1.0% from 230,000). The ECO's hold margin of 20 ps had
put r26's preview at 52,215.

Causes of the misses
--------------------

**Port skew.** The four port registers over the limit at SS sit behind
far groups of gated leaves (the flow's SS figures of r27's final
database, ``far_arrivals.tcl`` below):

.. code-block:: text

   474.4 clknet_3_5__leaf_u_fill_return.beat_clock_far0   u_fill_return.beat_id[1]_reg
   474.4 clknet_3_5__leaf_u_fill_return.beat_clock_far0   u_fill_return.beat_id[0]_reg
   462.3 clknet_2_2_0_u_miss_arbiter.u_port.main_clock_far1 axi_araddr[6]_reg
   452.2 clknet_2_0_0_u_miss_arbiter.u_port.main_clock_far1 axi_araddr[11]_reg

``u_fill_return.beat_id[0]_reg`` takes its clock through the fill
return's clock gate, four levels of its tree to the leaf buffer
``clkbuf_3_5__f_u_fill_return.beat_clock`` (388.5 ps at SS in the flow's
timing), then the far group's feed buffer (28.1 ps), the wire to the far
buffer (23.7 ps) and the far buffer (33.5 ps), 474.4 ps in all. The feed
buffer came with 599c9b5 (runs/s12_top_rebuild.rst), which r25 did not
have (port skew 47.9 ps there).

**Hand-off.** The view writer has given every input pin a slew limit
since da02cd2, supply pins included, and the hand-off's supply-pin
rewrite no longer matched them. r26 never reached the hand-off.

**Rules check.** As in ``signoff/pending`` (rows ``top-rules`` and
``slice-rules``); the top's count went from 52 (the s12 preview) to 27.

Fixes after r27
---------------

- 996717d: the hand-off's supply-pin rewrite accepts the slew limit.
- e14bc33 and e86c401: the clock tree stage feeds a far buffer from
  higher in its tree when its port registers come more than 25 ps after
  the port registers' mean at SS (``port_far_window``). On r27's
  placement with the X2 clock pads (trial s13d), the stage found 1,856
  port registers with a mean of 380.2 ps at SS and fed 7 far buffers
  again, among them ``clknet_3_5__leaf_u_fill_return.beat_clock_far0``
  (2 port registers at 429.6 ps, fed from
  ``clknet_2_2_0_u_fill_return.beat_clock``, predicted 396.7 ps). It
  has not been routed or signed off.

Hand-off after the fix
----------------------

``make handoff THREADS=8`` in r27's clone, with only
``flow/scripts/handoff_timing.tcl`` replaced by 996717d's (20:37 to 21:06),
built both levels' views from r27's final databases and read each back:
layout (KLayout), Liberty, netlist, view pair, supplies and the wrapper
at SS, in func and shift, all pass. The read-backs compared 16 to 32
figures each against tolerances of 0.01, 1 or 25 ps, and none was outside. The manifest,
``r27_release/handoff_manifest.tsv`` (written by
``flow/scripts/handoff_manifest.sh``), lists 100 files and names the
checkout as ``f59b780...+changes`` for that one replaced script:

.. list-table::
   :header-rows: 1

   * - View
     - swz_slice
     - swz_top
   * - GDS
     - 34.0 MB
     - 219.3 MB
   * - LEF abstract
     - 57.6 kB
     - 285.5 kB
   * - Liberty (18 files: SS, TT, FF by mode, with the early and late pair)
     - 3.7 MB
     - 15.5 MB
   * - Netlist, without and with supply pins
     - 2.5 MB, 3.1 MB
     - 4.5 MB, 5.6 MB
   * - SPEF (SS, TT, FF)
     - 103.9 MB
     - 289.4 MB
   * - SDC (func, shift)
     - 246.2 kB
     - 1.2 MB
   * - Rules-check report
     - 0.9 kB
     - 2.8 kB
