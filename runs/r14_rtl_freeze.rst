RTL freeze
==========

The RTL under ``rtl/`` and the design descriptions under ``designs/`` are
frozen as of commit 6b08276. That commit made the last change that a run
called for: the address generator's two constant S3 register bits, which
signoff's electrical check failed on slew in r09, are no longer registered.

What the runs since then asked of the RTL, and what was left:

.. list-table::
   :header-rows: 1

   * - Run
     - Finding
     - RTL change
   * - r10, r12
     - six, then four, surviving mutants of the slice
     - none; the bench gained tests (714fc73) and the four that remain are
       argued unreachable in r11 and r12's record
   * - r13
     - the fill-to-valid path cannot absorb a denser supply grid
     - none in this pass; registering the fill's set index is the change
       that would allow it, and it is listed as an open item in the README
   * - top, first full pass
     - hold misses on the request ports into the slices
     - none; the misses come from the clock tree and the port registers'
       placement, and are listed in the pending file

Any later change under ``rtl/`` must name the report, review finding or
failing test that calls for it, and ends the freeze for the level it
touches.
