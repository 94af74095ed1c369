Proofs behind the slice mutant survivors
========================================

Four slice mutants survive the bench of 714fc73, and r11_r12 ("Mutant
survivors") argues that none of them can change what the slice does. Two of
those arguments rested on SBY runs on edited copies of the RTL in the build
folder, which were never committed. The proofs now live in ``tests/formal``
and run on the unchanged files in ``rtl/``. Their checks are bound into the
RTL modules (``read_slang``), the clock gates use a small model of the ICG
cell, and every run uses ``multiclock on`` with ``smtbmc z3``. The old runs
used Yices. We also wrote a proof for the third argument, so all four
survivors now rest on proofs.

.. list-table::
   :header-rows: 1

   * - Proof
     - Mutants (numbers in the slice's mutant report)
     - What it proves
     - What it assumes
   * - ``address_generator``
     - 12, bit 1 of the constant in
       ``g_mip_pages[9].height_tiles_log2``
     - The mutant changes the level-9 page count only when the width excess
       is 10 or more. Every request loaded into S2 with a width or height
       excess of 10 or more has its limit error set, and that request leaves
       S5 with ``s5_range_error`` set.
     - nothing (free clock, scan enable and inputs)
   * - ``miss_table``
     - 17 and 20, ``~release_found`` stuck at 1
     - After reset at most one busy MSHR is filled and without waiters. So
       at most one is releasable, and ``release_select`` equals
       ``releasable``, which is exactly what the mutant selects.
     - A pending head leaves only once filled (the ``head_release`` wiring in
       ``swz_slice``). A leaving head is one of its MSHR's waiters. No MSHR
       gets more than 64 waiters.
   * - ``vpn_clock``
     - 8, inverted clock on MSHR 1's VPN gate
     - A miter of the miss table against a copy with that clock inverted.
       After reset both give the same ``lookup_mshr``, ``free_count``,
       ``head_filled``, ``fill_live`` and ``miss_valid``, and the same head
       result, fill VPN and miss request wherever the slice reads them.
     - Functional mode (scan enable low). Inputs come from sclk flops. Stall A
       leaves a free MSHR for every miss that joins none. A fill answers one
       page request that the miss port handed over.

The mutant copy for ``vpn_clock`` is made at run time in
``build/formal/mutants`` by turning the clock of entry 1's ``u_vpn_gate``
into ``~clk``. Its cover trace shows the mutant's MSHR 1 VPN differing from
the original's inside the table at step 12, with every compared output
still equal. This is a zero-delay model, like the mutant run itself.

We ran ``make mutant-proofs`` (the Makefile with ``formal.mk`` included), 62 s on two
processes. The lines below are from that run::

   PASS address_generator (prove) 5 s
       engine_0 (smtbmc z3) returned pass for basecase
       engine_0 (smtbmc z3) returned pass for induction
       successful proof by k-induction.
   PASS address_generator_cover (reach) 7 s
         reached cover statement ... address_generator_checks.sv:51.9-51.37 step 7
   PASS miss_table (prove) 14 s
       successful proof by k-induction.
   PASS miss_table_cover (reach) 2 s
         reached cover statement ... miss_table_checks.sv:57.9-57.86 step 7
   PASS vpn_clock (prove) 8 s
       successful proof by k-induction.
   PASS vpn_clock_cover (reach) 6 s
         reached cover statement ... vpn_clock_miter.sv:175.9-175.89 step 5
         reached cover statement ... vpn_clock_miter.sv:174.9-174.63 step 12
   9 passed, 0 failed

Each proof is also run on a copy with one change, made in
``build/formal/cases``, and must end in a counterexample from reset (sby's
FAIL). ``make mutant-proofs-cases`` runs only these three.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``limit_texel_5``
     - In ``swz_address_generator.v``, texel size 5 is no longer a limit
       error
     - FAIL at step 1, ``s2_loaded & s2_wide`` without ``s2_limit_error``
   * - ``release_held``
     - In ``swz_miss_table.v``, no MSHR is released in a cycle with a miss
       at S7
     - FAIL at step 9, two MSHRs filled and without waiters (MSHR 0 held
       back by the miss, then MSHR 1's head leaves)
   * - ``fill_free_mshr``
     - In ``vpn_clock_miter.sv``, a fill may name any MSHR
     - FAIL at step 5, ``fill_vpn`` differs while MSHR 1 is being allocated,
       which is the fault record case of the r11_r12 argument

Getting there took three tries that failed. Without the count of unused
MSHRs the release property was not inductive and sby gave UNKNOWN. With
the slice bench's latch model of the ICG, the mutant's inverted clock left
a false loop through the gate's enable (``Found logic loop`` in
``write_smt2``). The cell model in ``tests/formal`` takes the enable at the
rising edge instead, which gives the same gated clock. An ``abc pdr`` run on
an early form of the miter was stopped undecided after about six minutes,
and k-induction with the entry state as invariants decides it in 8 s.

Some steps are still unproved. For mutant 12 the proof stops at S5. That a
range error's page is never used later (no way lookup, no miss, status 3
with page and offset cleared) comes from reading ``swz_mapping_cache.v``
and ``swz_slice.v``. The waiter facts that the miss-table proof assumes are
what the replay queue does, and the page-table rule in the miter is what
the miss arbiter and AXI give. Neither is proved at the slice or top level.
The miter holds scan enable low, while the other two proofs leave it free.
