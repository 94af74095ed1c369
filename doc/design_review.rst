Melilla-SWZ design review
=========================

The plan was reviewed against the requirements before design work. The
review worked concrete cases through the plan and recomputed its budgets.
Findings R1 to R13 come from that review, and R14 to R17 from a second review
of the plan. Each fix is now part of the plan or the interface specification,
and each row names the run that covers it. Testbench runs are given by their
names in the testbench, and the pipeline and message models are the two Murphi
models that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Page P's MSHR is waiting on AXI when P is remapped and invalidate-all
       is written. A later miss to P joins that MSHR and leaves with the old
       page. MSHRs that get a read error are never freed either, so after
       ``MISS_SLOTS`` of them Stall A holds S5 for good.
     - high
     - An MSHR is freed once its fill has returned, whether written or
       dropped. Invalidate-all marks busy MSHRs stale, and a stale MSHR
       takes no new waiters.
     - pipeline model, ``invalidate``, ``faults``
   * - R2
     - Logging every faulting request gives up to eight records a cycle when
       all slices sample one non-resident tile, while AHB drains one about
       every 25 ns. The queue is full within a few cycles.
     - high
     - One record per fill that returns non-resident or with an error, on
       one common bus. A full queue drops the record and sets a sticky
       overflow bit and a dropped count.
     - ``faults``
   * - R3
     - Under uniformly random lanes a crossbar with one queue per input
       delivers 4.95 words a cycle (about 317 GB/s), not 512 GB/s.
     - high
     - None in hardware. Queues per lane at every input would cost about
       10,000 flops. The 512 GB/s figure is stated for lane-permutation
       traffic, which streaming gives, and the random-lane figure is stated
       beside it.
     - ``workload``, ``random_lanes``
   * - R4
     - After one cold miss at full rate the queue settles at about 56
       entries and never empties, so every later hit takes about 70 cycles.
       A queue in the register file alone also costs two registers.
     - high
     - A two-entry flop head stage in front of the register file, which
       takes an S7 entry beside the register file's last one, and Stall E,
       which lets a backlog drain.
     - ``latency``, ``random_lanes``, and the slice smoke testbench at 12
       and 4 miss slots
   * - R5
     - A translated queue entry needs 43 bits for kind, status, page and
       offset, which leaves 21 of its 64 bits for the rest of the L2 word.
     - medium
     - Request tag and opcode together are at most 21 bits, and both words
       are defined bit by bit.
     - ``workload``, ``random`` (every L2 field compared, direct and queued)
   * - R6
     - ``srst_n`` falls while ``req0_valid`` and ``req0_ready`` are high.
       The sender sees the transfer accepted at the next edge while the skid
       register behind the port is cleared.
     - high
     - Valid and ready outputs are forced low ahead of the logic behind
       them (see R16 for the final form).
     - ``reset_sclk``, ``reset_both``
   * - R7
     - ``srst_n`` alone is held for 1 us while the CPU polls a register. The
       bridge raises its request and holds ``ahb_hreadyout`` low for the
       whole reset, which blocks the bus.
     - high
     - The ``sclk`` reset state is synchronized into ``hclk``, and the bridge
       answers with ERROR while it shows reset.
     - ``reset_sclk``
   * - R8
     - Descriptor words A and B written by separate AHB accesses, about 30
       cycles apart, let requests in between use word A of the new texture
       with word B of the old one.
     - medium
     - The top stages all 92 bits and writes both SRAMs of all slices in one
       cycle.
     - ``rebind``
   * - R9
     - At the slice's 2.7 W/mm2 spread over the die, the top grid drops
       2.2% to 4.6% against a top share of 2%, while the slice needs well
       under the share it was given.
     - medium
     - 0.6% for the slice and 2.4% for the top, bumps at a pitch of at most
       40 um with a source across each bump.
     - signoff ir at both levels (r10, r12 and the release run for the
       slice), the IR run on the first top floorplan (r03, r06) and the bump
       sources from ``make top-sources``
   * - R10
     - A 50 um spine with a fault port from every slice has about 1,200
       wires at the centre cut against about 1,150 usable tracks on M4 and
       M6.
     - medium
     - A 60 um spine, one common fault bus, the wire count per cut in the
       plan, and the grant path on M6.
     - global-route congestion report of the first top placement
   * - R11
     - Reserved M6 tracks are 256 nm apart, and an M6 wire wider than 32 nm
       needs 72 nm spacing, so any wider slice strap blocks the reserved
       track beside it.
     - medium
     - Slice straps on M5, and on M6 only minimum-width lines on free
       tracks. The rules check tests spacing to reserved tracks, not only
       overlap.
     - rules check on every routed database (``make slice-rules``,
       ``make top-rules``), seen to fail on a strap of 40 nm beside a
       reserved track and on wires on and near one
       (``make check-rules-cases``)
   * - R12
     - A 128 by 16 texture at 128 bits per texel is 32 KB, smaller than a
       tile, but twice a tile's width, so if it is packed into the mip tail
       its swizzled offsets run past the page.
     - medium
     - The descriptor names the first packed mip, chosen so that the whole
       tail fits in one page, and the interface specification shows that it
       does.
     - ``miptail``
   * - R13
     - The kit's behavioural model of ``fakeregfile_64x64`` has one address
       and ORs writes, while its LEF and Liberty are a true one-read,
       one-write macro, so simulation would not match the silicon.
     - medium
     - The project's own model of the macro follows the LEF and Liberty
       pins.
     - signoff macros check, ``latency`` and ``random`` with the queue in
       use
   * - R14
     - The last waiter of a filled MSHR leaves the queue in the cycle that a
       new miss to the same page matches it at S7. The MSHR is freed in that
       cycle, and the joiner waits on an MSHR that will never fill again.
     - high
     - Rule 9 of the interface specification keeps an MSHR while an S7 miss
       matches it, and the joiner counts as a waiter from that cycle.
     - pipeline model, ``races``
   * - R15
     - ``hrst_n`` alone falls while a register write is crossing to
       ``sclk``. Clearing the bridge's address and data flops changes them
       under the ``sclk`` half, which then writes the wrong value.
     - high
     - The bridge's address, data and direction flops and the ``sclk``
       read-data flops have no reset, and load only for a new access while
       the acknowledge is low.
     - ``reset_hclk``
   * - R16
     - With reset asserted asynchronously, a port can accept a request at
       the edge at which the logic behind it clears, and the reset edge
       reaches flops without a timing check.
     - high
     - Both resets are synchronized for assertion and release. Port valids
       and readies are forced low by a flop one cycle before the logic
       behind them is reset, and the logic is released a cycle before the
       ports.
     - ``reset_sclk``, ``reset_both``, and the constraints, which time the
       reset flops
   * - R17
     - With Stall E holding S1 while the queue has any entry and none is
       pending, one cycle of crossbar contention sends a hit and every
       request behind it into the queue, and S1 stops until all of them have
       left. One blocked cycle costs eight accepted slots.
     - high
     - Rule 8 counts queue entries against empty stages in S1 to S7, so
       each entry costs one bubble.
     - ``latency``, ``random_lanes``

Review of the first full pass
-----------------------------

Findings F1 to F6 come from the reports on the routed databases of both
levels after run r18 (signoff runs and our own checks). Each row names the
run record that answers the finding, and whether the finding is closed.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - Flat timing reads -97.4 ps at SS from ``u_slice0``'s internal reset
       flop through the ``flt_valid`` gate into the fault queue, where the
       top's run on the slice's timing view reads +62 ps.
     - high
     - The views were written with no wire loads, because the extraction
       never reached the timer. The abstract now reads its SPEF back, and
       the port gates take their own flop (``ports_enabled``).
     - ``make check-boundary``, ``make check-flat-timing``, signoff slack
       and the boundary view record of r19. Hold across slice pins cannot
       agree, because a view has one clock-to-output table.
   * - F2
     - The crossbar's transit from ``u_x1_4`` to ``u_lane_6``'s port
       register misses setup by 43.5 ps at SS after the ECO's sizing.
     - high
     - The path splits into 235.5 ps of wire, 687.2 ps of cells and 59.4 ps
       of clock, of which 40 ps is the derate on clock paths that part at
       the port. The trim runs six rounds in place of three. In r21 the
       request ports' capture registers sit in the port row, the trim pads
       early clock gates in front of the gate, and the ECO keeps its wires.
       The transit then reads -15.1 ps at worst after the ECO's first round.
       Since s13, global placement holds each lane's X2 stage in the spine
       under its word select, so the arbitration path crosses the south
       slice row only once. In r27 the top meets setup at SS by 17.3 ps in
       signoff.
     - signoff slack, the top setup records of r19 and r21, the spine
       record of s13 and the record of r27. Closed in r27.
   * - F3
     - The flow's final report read hold at FF -0.4 ps where signoff read
       -8.6 ps.
     - medium
     - The final report and the ECO's hold repair run one corner per
       session, as signoff does. The top's ECO repairs hold at FF with a
       15 ps margin, and 15 ps more on paths from input ports, whose
       budgets follow one reference register while the trunk repair moves
       the capture clocks. In r27 the flow's final report and signoff both
       read +12.3 ps at FF. The flow's sessions now read the parasitics
       before the SDC, so the port budgets take signoff's reference
       register, and on r27's top the two agree at every corner in func.
       In shift the flow's sessions move scan_en's case past its buffer
       tree, because the kit's clock gate passes no rising edge in OpenSTA
       with SE held at 1. On r29's top the flow's shift figures then equal
       signoff's at SS.
     - signoff slack at FF in both modes, the hold record of r19, the
       record of r27, the record of the port budgets' reference register
       (s14) and the record of the gated registers in shift (s15).
   * - F4
     - 293 pins over slew at SS after routing, worst 534 ps.
     - medium
     - The repair on the first routes keeps 40% slew and 20% capacitance
       margins. The ECOs size up, or swap to SLVT, the drivers that remain
       within 10% of the limit. In r21 the ECO also splits a net that stays
       over the margin, halfway along its route.
     - signoff electrical, the closure record of r19 and the slew record of
       r21. Open.
   * - F5
     - The top's timing ECO routes the clock trunk again on any layer
       (197 to 580 segments below M6).
     - medium
     - The slice uses the shared trunk routing. Holding the trunk as
       special nets through later routing crashed the router, and the
       finding is not fixed.
     - ``make slice-rules``, ``make top-rules`` and the trunk record of r19.
       Open.
   * - F6
     - The proofs behind four surviving slice mutants were run on copies in
       a build folder and not committed.
     - low
     - Committed under ``tests/formal``, on the unchanged RTL, with a proof
       for the third mutant too.
     - ``make mutant-proofs`` (in CI) and the mutant proofs record of r19.
