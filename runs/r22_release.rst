Run r22: both levels from an empty build folder, and the release bars
=====================================================================

Run r22 is ``make signoff THREADS=8`` in a fresh clone at 6b92843, with
``build`` pointing at a new, empty folder, started at 12:24. The slice and
the top's stages up to detailed routing ran with the scripts of that
commit. The top's ECO scripts were brought forward while the top was being
routed (``git merge --ff-only`` in the clone, to e4a4084 at about 14:00 and
26aac55 at about 14:27), before the ECO stage began. Those merges changed
only ``flow/scripts/top_eco.sh`` and ``flow/scripts/top_eco.tcl``, which no
earlier stage reads, so each earlier stage's inputs are the same at every
later commit.

The ECO stage stopped at 14:45 in its first routing session::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance hold23712

The one-corner setup pass had left its hold buffers ``dont_touch`` (fixed in
10c4be5). ``scripts/signoff.sh`` went on to the top's sign-off run, which
was stopped. At 15:20 the top was continued by hand in the same folder with
the step that ``scripts/signoff.sh`` runs, ``make top-gds top-sources
THREADS=8``, at 10c4be5. Its stages through detailed routing were up to
date, and it ran the ECO and the later stages. The later steps of
``scripts/signoff.sh`` were run by hand with the same commands, as listed
below.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit of its scripts
     - Time
     - Result
   * - slice, RTL to GDS and views
     - 6b92843
     - 12:24 to 12:56
     - 23,039 instances, as in r20
   * - slice sign-off (``--record``)
     - 6b92843
     - 12:56 to 13:02
     - SIGNOFF PASS, 28 checks
   * - slice rules check
     - 6b92843
     - 13:02
     - FAIL: 9 trunk segments below M5, padding 0, reserved tracks 0
   * - top, synthesis to detailed routing
     - 6b92843
     - 13:02 to 14:39
     - 0 router violations, no overflow
   * - top ECO, first attempt
     - 26aac55
     - 14:39 to 14:45
     - stopped on ODB-0370
   * - top ECO to GDS and IR sources
     - 10c4be5
     - 15:20 to 16:19
     - ECO round 1's routing stopped once on DRT-1231 and ended with 352
       violations; round 2's ended with 0. Final timing below.
   * - top sign-off (``--record -j 10``)
     - e373fa0 (pending rows of the top taken out)
     - from 16:19
     -
   * - own checks, beside the sign-off run
     - e373fa0
     - from 16:19
     - the commands of ``scripts/signoff.sh``'s later steps, on the flow's
       netlist and extraction (``CHECK_TOP_NETLIST``, ``CHECK_TOP_PARASITICS``)

The top's flow timing after the ECO, one corner and mode a session with
the extraction that signoff uses (``flow/scripts/top_sta.sh``,
runs/excerpts/swz_top_r22_flow.txt):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +13.6
     - +148.1
     - +201.3
     - +19.6
     - +15.6
     - +10.0
   * - shift
     - +767.4
     - +833.3
     - +870.2
     - +35.5
     - +19.9
     - +11.6

Verdicts
--------

- ``swz_slice``: SIGNOFF PASS, 28 checks (``--record``). Setup +6.7 ps at
  SS, +239.0 at TT, +302.2 at FF; hold +25.6, +13.9 and +3.1 ps; IR 0.95%
  VDD and 0.91% VSS; no pin over slew (worst 277.8 ps at SS); clock-pin
  slew 28.9 ps at TT; port-register skew 12.1 ps at SS; 23,039 instances.
- ``swz_top``: SIGNOFF PASS, 30 checks (``--record -j 10``,
  runs/excerpts/swz_top_r22_signoff.txt). Setup +14.6 ps at SS, +139.4 at
  TT, +200.0 at FF; hold +26.1, +16.7 and +10.0 ps, the same in shift mode;
  no open net of 40,323 and no router violation; no pin over slew (worst
  289 ps at SS) or capacitance; clock-pin slew 50.9 ps at TT; port-register
  skew 39.6 ps at SS; IR 1.78% VDD and 1.70% VSS; die 114,171 um2; levels
  passes on the slice's run.

Our own checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - rules check, slice
     - ``make slice-rules THREADS=8``
     - fails: 9 trunk segments (3.2 um) below M5; padding 0; reserved tracks 0
   * - rules check, top
     - ``make top-rules THREADS=8``
     - fails: 216 trunk segments (143.1 um) below M6; padding 0; reserved
       tracks 0
   * - scan shift and four-state reset
     - ``make gates``
     - pass: 4 and 40 chains shift at their stitched lengths; outputs known
       after reset
   * - sizes, latency, clock insertion, flat timing
     - ``make -k check-targets``
     - pass: 23,039 and 48,187 instances (232,499 in all, +1.1% on the plan);
       12-cycle hit latency; insertion 399.4 to 512.0 ps at SS from the pin,
       251.5 to 285.1 ps to the slices' clock pins; flat setup +9.7 ps at SS
       and hold +3.8 ps at FF in both modes
   * - slice views against flat timing
     - ``make check-boundary`` (in ``check-targets``)
     - fails: 1,707 setup endpoints at SS differ by more than 10 ps, worst
       +78.8 ps at ``u_slice3/fill_error``, optimistic on the views; 2,407
       hold endpoints, worst +70.9 ps
   * - bad inputs of those checks
     - ``make check-targets-cases``, ``make check-rules-cases``
     - pass
   * - mutant proofs
     - ``make mutant-proofs``
     - pass: 9 of 9

The own checks read the flow's netlist and extraction of the top
(``scripts/checks/write_netlist.tcl`` on ``final.odb``, and
``build/swz_top/swz_top.spef`` for every corner), since they ran beside the
sign-off run whose netlist and parasitics they read by default. That
extraction is the flow's own (``flow/scripts/extract.tcl``, the platform's
rules), as in the flow's timing report; signoff's netlists and parasitics
were not read by these checks.

Hand-off views
--------------

``make handoff THREADS=8 HANDOFF_NO_DEPS=1`` stopped on the first failed
read-back, and ``make -k`` with the same arguments then built and read back
the rest. The manifest was written by ``flow/scripts/handoff_manifest.sh``
by hand, since the target stops before it when a read-back fails. Its
checkout reads ``e373fa0+changes``: the sign-off runs' ``--record`` had
changed ``runs/signoff.csv`` in the clone.

.. list-table::
   :header-rows: 1

   * - View
     - ``swz_slice`` (bytes)
     - ``swz_top`` (bytes)
   * - GDS (the top merged with its slices)
     - 33,953,128
     - 219,038,850
   * - LEF abstract
     - 57,625
     - 285,533
   * - netlist, without and with supply pins
     - 2,480,482 and 3,133,804
     - 4,502,641 and 5,663,413
   * - SPEF, each of SS, TT and FF
     - 34,188,627
     - 92,532,277
   * - SDC, func and shift
     - 111,651 and 123,972
     - 619,191 and 650,061
   * - Liberty, func at SS, TT and FF
     - 275,758, 275,609 and 275,505
     - 1,190,739, 1,189,380 and 1,188,730
   * - Liberty, shift at SS, TT and FF
     - 45,630, 45,608 and 45,590
     - 205,067, 204,981 and 204,948
   * - rules-check report
     - 1,466
     - 2,322

Every read-back passed (layout by KLayout, netlist, supplies, the slice's
Liberty and wrapper within 1 ps and 25 ps) except the top's wrapper at SS,
which is outside its 25 ps tolerance in two groups in func (setup from
``axi`` 27.6 ps better than the top's own timing, setup to ``axi`` 25.3 ps
worse) and three in shift (the same two, and setup from ``srst``
27.5 ps better). This stands in ``signoff/pending``.

Release bars
------------

``signoff run signoff/swz_slice.toml --release -j 4 --out
build/signoff/swz_slice_release`` gave SIGNOFF PASS (29 checks), and
``signoff run signoff/swz_top.toml --release -j 8 --out
build/signoff/swz_top_release`` gave SIGNOFF PASS (31 checks), nothing open
at either level (runs/excerpts/swz_r22_release.txt).

What was not run or not met
---------------------------

- ``scripts/signoff.sh`` did not run to its end on its own: its top flow
  stopped in the ECO, and its later steps ran by hand as listed above.
- The own checks read the flow's netlist and extraction of the top, not
  signoff's.
- Release 1.0 was not declared: the rules check at both levels, the
  boundary check and the top's wrapper read-back fail.
