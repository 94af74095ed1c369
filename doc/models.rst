Protocol models
===============

The slice's miss, fill and replay protocol is checked with two small Murphi
models in ``model/murphi``, run by the explicit-state checker rumur. The first
follows the messages between the slices, the miss arbiter and the page-table
port. The second follows one slice cycle by cycle from S5 to S8 with the
replay queue, the MSHRs and the mapping cache. It has the stalls and bypasses
of the interface specification, section "Stalls, bypasses and ordering", and
no others. Both models run at the smallest size at which requests collide.

``make model`` builds and runs them outside CI. Each run has a limit of five
minutes. A run that reaches the limit fails, and so does a run with any
error.

Miss protocol model
-------------------

``miss_protocol.m`` has two slices, two MSHRs each, two pages, a replay queue
of three entries, the two-entry register in front of the AR channel, and
page-table reads that complete in any order. Slice 0 is modelled in full,
with its cache, queue, MSHRs and miss port. Slice 1 is reduced to what the
arbiter and the page-table port see of it. It allocates an MSHR for any page
that has no live MSHR, offers it on the miss port, takes the fill and frees
the MSHR at any later time. This covers all the sequences that a real slice
can present at those ports, and it keeps the run under the time limit (two
full slices did not finish in five minutes).

A request looks up, joins or allocates in one step, and a hit with an empty
queue leaves at once. A page-table read is split into the memory read, which
fixes the entry's value, and the returned beat, so an entry read before an
invalidate-all can arrive after it. A fill, a page-table read or an arbiter
entry that reaches a state which does not expect it fails an assertion.

The model checks these properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Form
   * - one live (busy, not stale) MSHR per page in each slice
     - invariant
   * - one cache way per page (a fill never writes a page that is cached)
     - assertion at the fill
   * - a fill arrives only for an MSHR that has sent its read, for its page
     - assertion at the fill
   * - never two reads in flight with one AXI ID
     - assertion at AR issue
   * - a request leaves with data read after the last invalidate-all before its
       lookup, or with the fill of the MSHR it joined
     - assertion at the L2 port, from ghost bits on reads, MSHRs and ways
   * - a slice's requests leave in arrival order
     - assertion on one watched request and the requests behind it
   * - an MSHR is never freed while a queue entry waits on it, and its waiter
       count matches the queue
     - assertion and invariant
   * - from every state, all requests can leave and every MSHR can be freed
     - liveness (rumur checks that such a state is reachable from every state)

It leaves out the fault queue (records are formed in the fill step and have
no state, since they do not stall the pipeline), the difference between a
resident and a non-resident entry (both are cached and take the same path),
way replacement (two pages cannot fill both ways of one set with a third
waiting), and the round-robin order of the arbiter, which is replaced by any
order.

Slice pipeline model
--------------------

``slice_pipeline.m`` has one slice with two MSHRs, two pages in one set of two
ways, and a replay queue of three entries (the two-entry head stage and one
register-file entry). One rule is one sclk cycle. Its parameters are the
inputs of that cycle: a new request, the page of the request entering S5, L2
ready at S8, a fill for one MSHR with or without a read error, and
invalidate-all. S1 to S4 are valid bits only, since nothing before S5 depends
on the page. The model holds S5, S6, S7, S8, the head stage and register file,
the MSHRs with their waiter counts and stale marks, the valid and LRU flops,
the fill write register and rules 1 to 6, 8, 9 and 12.

It checks the same ownership, data, order and progress properties as the
miss protocol model. In addition it checks that a miss at S7 always finds an
MSHR (Stall A) and that the queue does not overflow (Stall B). The data check
is stricter here, because the model has no page-table port. The entry of an
MSHR counts as read in the cycle in which the MSHR was allocated.

It leaves out the contents of S1 to S4, descriptors and Stall D (a
descriptor write only stops S1, which looks like a cycle without a request),
range errors (they take the hit path), the miss port and page-table side (an
MSHR may take its fill in any cycle after it is allocated), fault records,
and a queue deeper than three entries.

The switch ``ORIGINAL_RULE_9`` replaces rule 9 with the plan's first wording,
which frees an MSHR even when a miss at S7 matches it in that cycle. ``make
model`` runs this variant too and requires it to fail on the invariant
"every waiter has its MSHR".

Decisions taken in the models
-----------------------------

The specification does not settle the points below, and the models fix them
as follows. The RTL must do the same, or the models must change with it.

#. A request reads the way SRAMs and the valid and LRU flops at the edge at
   which S5 issues it into S6. A fill write or an invalidate-all in that
   cycle is not seen by it. A hit updates the LRU flop at the same edge.
#. An MSHR holds its fill from the end of the cycle in which the fill arrives,
   so its head waiter can move to S8 in the next cycle, which is also the
   cache write cycle of rule 6.
#. An invalidate-all in the cycle a fill arrives cancels that fill's cache
   write. An invalidate-all in the write cycle clears the valid flops after
   the write, so the way is left invalid. Stall C still applies in that write
   cycle. Either other choice caches an entry that may be older than the
   invalidate.
#. An MSHR is not freed in its cache write cycle. Together with the S6 and
   S7 guard of rule 9, this keeps it until the request that was in S6 during
   the write has passed S7.
#. An MSHR allocated at S7 in the cycle of an invalidate-all is not marked
   stale, because its page-table request is sent after the invalidate.
#. Stalls A and C hold S1 to S5 as a whole, without closing bubbles. Stalls
   B and E only stop S1 from accepting.
#. Rules 1, 4, 5 and 8 use the state at the start of the cycle. A queue whose
   only entry moves to S8 in this cycle is not empty for rule 1, and an MSHR
   freed in this cycle is not free for Stall A.
#. The register file passes one entry a cycle to the head stage. An entry
   from S7 goes to the head stage when the register file is empty once its
   entry of the cycle has moved, and the head stage has room, so the head
   stage takes the register file's last entry and the S7 entry in one cycle.
#. A slice offers its waiting MSHRs on the miss port in any order.

Counterexample
--------------

The variant with the plan's first rule 9 fails after 10 cycles. In the
scenario below, cycles count from the release of reset, the cache is empty
and L2 ready is low throughout (S8 is empty when the first request reaches
it).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 1
     - Request R1 to page A is accepted at S1.
   * - 3
     - Request R2 to page A is accepted at S1.
   * - 8
     - R1 misses at S7, allocates MSHR0 and sends its page-table request.
   * - 9
     - R1 waits at the queue head, and R2 is in S6 after reading the empty
       cache. The fill for MSHR0 arrives with a read error (not cached).
   * - 10
     - R1 moves to S8. R2 misses at S7 and joins MSHR0, which the first
       rule 9 frees at the end of this cycle.
   * - 11
     - R2's queue entry names a free MSHR0.

R2 then never leaves, or leaves with another page's fill once MSHR0 is
allocated again. The review case, with S8 blocked so that R1 leaves in the
cycle R2 reaches S7, fails the same way. With rule 9 as it now stands, MSHR0
is kept in cycle 10, both requests leave with status 2, one page-table read
is made, and MSHR0 is freed after R2 leaves. A testbench can replay this at
the slice ports with two requests to one page two cycles apart and a read
error fill timed for the cycle before the second reaches S7.

Runs
----

These figures are from ``make model`` (rumur 2025.02.02, four checker
threads, ``cc -O2 -mcx16 -std=c11``).

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - miss protocol
     - 5,626,925
     - 27,901,702
     - 120 s
     - no error, liveness proved
   * - slice pipeline
     - 183,850
     - 3,313,152
     - 24 s
     - no error, liveness proved
   * - slice pipeline, first rule 9
     - 3,633
     - 25,041
     - under 1 s
     - fails as expected ("every waiter has its MSHR")

Cover points show that the cases of interest are reached. In the miss
protocol model these are a miss joining a filled MSHR, a stale and a live MSHR
on one page, both slices reading one page, and a stale MSHR serving old data
to its own waiter. In the pipeline model they are the review case above, a
miss at S7 that read the cache before a fill was written, and a cache write
pending while an MSHR is stale.
