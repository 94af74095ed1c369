Session s16: four repairs before run r32
========================================

Four faults were reported against r29's design and flow: a hit backlog in
the slice that never drains, an AHB bridge that held ``ahb_hreadyout`` low
in reset and dropped an access taken just after ``hrst_n``, hand-off
abstracts that covered the tracks kept for chip routing, and an
unconstrained-endpoint allowance that no longer had a reason. Each was
mended at its cause and given a check that fails before the mend and passes
after it. The layout was then built again (runs/r32_release.rst).

Replay queue backlog
--------------------

Cause: an S7 entry entered the head stage only while the register-file part
(the file and its read data register) was empty at the start of the cycle.
While one to three entries kept passing through the file, the head stage
was empty in some cycles with the queue not empty, and Stall E, which counts
on one release a cycle, spent its bubbles there. A search over the queue's
states (head count, read register, file count) under every write and release
pattern found two reachable states with an empty head stage and a non-empty
queue, (0, 1, 0) and (0, 1, 1), and none once the mend was in.

Fix (e6276ee): the S7 entry goes into the head stage beside the read data
register's entry when that is the last entry of the register-file part and
the head stage empties. The slice pipeline model and the plan follow the
rule (bfdc37e). ``make model``: miss protocol 5,626,925 states and slice
pipeline 183,850 states without error, and the rule 9 variant still fails
on its invariant.

Tests (3e95108, ed21357): ``latency`` refuses lane 3 at every second edge
for 600 cycles, then at random with 70% ready for 1,500 cycles, while slice
3 sends hits every cycle; ``random_lanes`` switches two rounds of random
lanes to one lane per slice. The slice smoke testbench refuses
``out_ready`` at every second edge for 1,000 cycles at 12 and at 4 miss
slots. Each must then move one word a cycle at 12 cycles port to port
(8 through the slice).

.. list-table::
   :header-rows: 1

   * - Check
     - Queue of r29
     - Mended queue
   * - ``latency``, after alternate refusals
     - fails: lane 3 moved 219 words in 300 cycles, hits at 15 to 17 cycles
     - passes: 0 idle ready edges, recovery in 3 cycles
   * - ``random_lanes``, after random lanes
     - fails: lane 5 moved 219 words in 300 cycles
     - passes: recovery in 34 cycles
   * - slice smoke testbench, 12 and 4 slots
     - fails at both: 217 words in 300 cycles
     - passes at both

The slice smoke testbench now runs in CI, and its script fails on BENCH
FAIL (it returned 0 before). The drain limits (40 and 60 cycles) were set
from the mended queue's figures over 40 and 300 seeds of a plusarg that is
not committed.

AHB bridge around reset
-----------------------

Cause: the response flop was cleared while the port reset was set, and the
address phase was taken only while it was clear, so an access that the bus
completed in that window ended with OKAY and was never done.

Fix (e6276ee): ``ahb_hreadyout`` is high outside a data phase of the bridge,
in reset as well. An address phase taken while either domain shows reset,
and an access in its wait states when one enters it, end with the two-cycle
ERROR from a flop that no reset holds. An Icarus check outside the
repository, then the testbench, found ERROR for address phases at the
first to sixth ``hclk`` edge after ``hrst_n`` rises and service from the
seventh.

Tests (9735542, 7af54b9, 75c1d46): every run checks ``ahb_hreadyout`` high
and ``ahb_hresp`` low at every edge outside a data phase of the bridge.
``reset_hclk`` adds the idle bus through ``hrst_n``, a bus whose
``ahb_hready`` comes from a default slave, address phases at each edge
during and after ``hrst_n``, and writes open when it falls. With the bridge
of r29 every run fails at power-up (``ahb_hreadyout`` low at the seventh
edge); with that check held off, ``reset_hclk`` fails the first-cycle read
28 times of 28, the OKAY write of 1 to CTRL that reads back 0, and 12 of 12
accesses during ``hrst_n``.

Hand-off abstracts
------------------

Cause: ``write_abstract_lef -bloat_occupied_layers`` writes one obstruction
over each used layer, which covered every reserved M6 track of the slice
and M7 track of the top.

Fix (4589caa, d7e3e31): the hand-off writer cuts each reserved track open
over 0.096 um, and stops if any shape lies in an opening. The read-back
fails on an obstruction or pin within spacing of a reserved track, and on a
layout shape of a reserved layer outside the obstructions. The slice's
abstract that the top's flow reads is unchanged, because it keeps the top's
router off the slices' M6. On r30's routed slice the old writer's LEF
fails the read-back (330 of 330 tracks covered) and the new one passes.
Three bad LEF copies joined ``make handoff-cases``. The top's abstract was
checked only on synthetic tops before r32.

Unconstrained-endpoint allowance
--------------------------------

Cause: ``flow/config/rules.tcl`` allowed the miss arbiter's ``mshr[3]``
registers unconstrained, from the time the slice had eight miss slots.

Fix (e6276ee): the pattern is gone. ``make constraint-check-case`` (b1461b1)
writes a slice view without the ``miss_mshr[3]`` arc and requires the top's
constraint check to fail on exactly the eight registers; with the old
``rules.tcl`` it passes the view, so the case fails. CI runs the check on
the early views and the case (3702c2e). The check reads only the SS view.

Also found
----------

- Run r30 stopped in the slice's ECO on RSZ-0074 (runs/r32_release.rst).
- The mutant draw's survivor in ``slice_reset_n`` (``swz_top.v`` line 154)
  stays. Yosys folds the inversion, so the mutated net drives only the
  slices' eight ``ports_enabled`` flops, and their outputs are held by the
  top's port reset in the one cycle that differs. A new check in
  ``reset_sclk`` (11dc703), that ``srst_n`` clears the slices' cache, MSHRs
  and replay queue, fails on a top whose slices miss a later reset and
  passes on this mutant. No proof was written.
