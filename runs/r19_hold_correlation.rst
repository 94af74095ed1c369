Hold at FF: the flow's timing against signoff's
================================================

Run r18 ended with hold at FF of -8.6 ps in signoff, on ``req6_data[61]``
into ``u_request6.spare_data[61]``, in both modes. The flow's own report of
the same routed top, on the same extraction, read -0.4 ps, and its ECO had
repaired hold to what it saw.

Cause
-----

The port budgets count from the mean clock arrival of the block's
registers (``at_mean_arrival`` in the SDC, from the sign-off command's
``sdc.tcl``), which names one register's clock pin as the reference of
every input and output delay. With several corners loaded, it picks the
register nearest the mean at all corners at once; signoff loads one corner
per run and picks the nearest at that corner. The flow's final report and
its ECO loaded SS and FF together, so at FF they timed the ports against
another register's clock than signoff did.

Fix
---

- The final timing report (``flow/scripts/top_sta.sh`` and
  ``top_sta.tcl``) extracts once and then times each mode at SS, TT and FF,
  one session each, as signoff does.
- The ECO (``flow/scripts/top_eco.sh``) first ran its hold repair in
  sessions of one corner (the shift mode at SS, then at FF, then the
  functional mode at FF) and only then the setup sizing at SS. That failed
  on the r19 top: at FF alone the repair sees no setup miss, and it put
  three hold buffers (93 ps at SS) between ``req5_valid`` and its clock
  gate; setup at SS went from +3.8 ps before routing to -86.6 ps after
  it. The ECO is back to two sessions with SS and FF loaded (e5ea95d), with
  the hold margin at 10 ps (6 ps in r18), which covers the 8 ps by which
  hold at FF read better in such a session than in signoff in r18.

Before and after, on r18's routed top
-------------------------------------

.. list-table:: flow's final report against signoff's run of r18
   :header-rows: 1

   * - Reading
     - setup SS
     - hold TT
     - hold FF
   * - signoff, func
     - -43.5
     - +4.9
     - -8.6
   * - flow, SS and FF in one session (r18)
     - -43.5
     - not read
     - -0.4
   * - flow, one session a corner (this change)
     - -43.5
     - -6.7
     - -7.8

At SS and FF the flow now reads within 0.8 ps of signoff. At TT it reads
-6.7 ps on an ``hclk`` input (``ahb_hwdata[7]``) where signoff reads no
miss; why was not read. In the shift mode the flow reads setup and hold
better than signoff (hold +9.7 ps at FF against -8.6 ps), since OpenSTA
passes no rising edge through a clock gate whose enable is held at 1, and
the flow's session leaves the gated registers untimed in that mode, while
signoff times them.

The ECO's hold passes on r18's routed top, in a scratch folder:

.. list-table::
   :header-rows: 1

   * - Pass
     - hold before (ps)
     - hold after (ps)
     - buffers
   * - shift, SS
     - -39.0
     - +15.5
     - 3
   * - shift, FF
     - -1.2
     - +10.3
     - 10
   * - func, FF
     - -22.6
     - +10.0
     - 1,403

The trial's detailed routing of the 2,179 new and resized cells and 4,370
nets took 52 minutes at four threads and left 7 spacing violations on M2
and M4 beside the slices' edges; the session then stopped on a Tcl error
(can't read "report_dirt") whose source we did not find, before the
violation nets were routed again. The ECO now keeps its first routing and
catches an error after it. On the r19 top with the second ECO, signoff reads hold
passing at every corner in both modes, and the flow's report reads +15.8 ps
at SS, +10.6 ps at TT and +3.2 ps at FF in func, and -3.4 ps at FF in shift
(the gated registers that the flow leaves untimed there). Our flat timing
reads -2.9 ps at FF on ``req6_data`` inputs, where signoff passes. The
hold row of ``signoff/pending`` is taken out after this run.
