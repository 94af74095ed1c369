Session s21: M8 feature length at the top's east edge, a tall-texture test, run r36
====================================================================================

Two faults passed every check of 5c27455. The top's GDS breaks the kit's
M8.L.1 (minimum feature length of M8, 40 nm) at x = 449.066 um, and a
mutant of the slice's address generator that drops bit 3 of
``height_tiles_log2`` survives the testbench. The sign-off command passed
run r35's top with its drc, which runs the flow's deck on sampled windows
of a large die.

M8 steps at the east edge
-------------------------

The top's grid stage draws the M7 supply lines on their tracks up to the
core's edge and a VIA78 array wherever an M7 line crosses an M8 strap. The
VSS line nearest the east edge lies at x = 449.040 um, and VIA78's M8 shape
is 54 nm wide, so it reached 449.067 um, 3 nm past the end of each VSS M8
strap at the core's edge (449.064 um). Each of those 400 vias (four on each
of the 100 VSS straps) left two M8 edges of 3 nm. The VDD lines end further
in, and the west edge has no such line.

The grid stage now runs each net's M8 straps to the outermost VIA78's M8
shape where that lies past the core's edge (2af175c). Only the 100 VSS
straps change, to end at 449.067 um. M8 carries no signal at the top, so no
placement or routing step reads them, but the stage's inputs change, so
every top stage after it runs again.

Our feature length check (``flow/scripts/check_feature_length.py``)
merges M8 and M9 over the whole GDS and lists every edge under 40 nm.
``make top-feature-length`` and ``make slice-feature-length`` run it in the
release run, and ``make feature-length-case`` (in CI) writes a strap end
with a via 3 nm past it, which it must reject, and the same strap with the
via 30 nm further in, which it must accept. CI also runs the top's floorplan and
grid stages on the slice's early views and the check on that grid's GDS
(``make top-grid-feature-length``, ``flow/scripts/top_grid_length.sh``),
so a fault in the grid stage shows without a routed top. With the grid
stage of 5c27455 put back in a scratch checkout, that target failed with
the same 800 edges, and at the mended stage it passed. The sign-off command's deck is
listed as a 'tool:' row in ``signoff/pending`` (``drc-feature-length``).

Trial s21 ran the top's floorplan and grid stages on the slice's early views
(``make slice-abstract-early``), streamed the grid to GDS without the
slices' layout, and ran the check (``runs/s21_feature_length/pdn_trial.sh``,
excerpts in ``runs/excerpts/swz_top_s21_grid_feature_length.txt``):

.. list-table::
   :header-rows: 1

   * - Grid stage
     - VSS M8 straps end at
     - M8 edges under 40 nm
     - M9 edges under 40 nm
     - Check
   * - 5c27455
     - 449.064 um
     - 800, all 3 nm, at x = 449.065 um
     - 0
     - FAIL
   * - 2af175c
     - 449.067 um
     - 0
     - 0
     - PASS

The two grids' DEFs differ only in the 100 VSS M8 straps, and the via
counts are equal (483,432 VIA78 on VSS). The flow's KLayout deck, cut down by hand
to its M7 to M9 layer inputs and its V7, M8, V8 and M9 rules and run on the
two trial GDS files in one piece, gave 800 M8.L.1 and 800 M8.W.2 markers on
the old grid and none on the new one, and the same markers of M8.S.7 (199),
M8.S.8 (199) and V7.M8.AUX.2 (1) on both, rules that stock blocks break too.
The cut-down deck is not committed. The slice has no M8 or M9, and
r36's slice passes the check.

What was not run: the check on a routed top with the mended grid stage.
r35's build folder was lost with the machine, so the check never ran on
r35's own GDS either. The trial's grid comes from the same script and the
same floorplan, but the trial used the slice's early views, and its GDS has
no slice layout.

Tall textures in the testbench
------------------------------

Bit 3 of ``s2_height_excess - LEVEL`` is set only when mip 0 is 256 or 512
tiles high, which needs height_log2 15 at 16 or 32 bpp, or 14 or 15 at 64
or 128 bpp. No run used a texture more than 16 tiles high. The ``miptail``
run now also commits ten such textures (16 to 128 bpp, from one tile across
to 512 by 512 tiles) and sends the corners and four random texels of every
mip below the tail, each compared with the reference model (90f298d). With
the mutant in a scratch copy of the RTL, ``sh tb/run.sh miptail`` fails on
the first tall texture::

    miptail 0.33 s BENCH FAIL slice 0 request d427aa00e5b8080000000000 accepted at
    cycle 4275 left on lane 2 as 000000396cb15a5a0000, expected one of
    000000396ce823eb0000 (test miptail, cycle 4350, 4350500)

All twelve runs pass on the RTL, and the sign-off command's bench, mutants
and coverage checks pass on the top with it. The new textures sit in
``miptail`` because the sign-off command takes at most twelve bench runs.
In the same mutants run, the command's draw on the top left survivor 5
(``rtl/slice/swz_address_generator.v:275``, ``s3_tail_offset_lower[0]``
stuck at 0) beside survivor 17. Every mip tail slot base is a multiple of
16, so that bit is always 0, but no proof covers it.

Run r36
-------

``make signoff THREADS=8`` in a clone of 70c4e03 with ``build`` pointing at
a new, empty folder, pinned to cores 0 to 10. The slice (built beforehand
in the same folder at 5c27455 by ``make slice-gds slice-abstract
slice-view-pair THREADS=8``, whose inputs are equal) passes the sign-off
command with 28 checks (setup +10.0 ps at SS, hold +10.0 ps at FF), its
rules check and the feature length check
(``runs/excerpts/swz_slice_r36_signoff.txt``). Its trunk layer stage routed
two nets again, where r32's slice had none below M5.

The top's flow reached its GDS in 15,769 s (``runs/excerpts/swz_top_r36_flow.txt``,
generated by ``runs/s21_feature_length/excerpts.sh``). Its ECO met setup and
hold in two rounds, ``12_slew`` found no pin over the slew limit,
``12_trunk_layers`` ended after two passes, and ``12_hold`` swapped no cell.
The flow's final timing (``12_sta.txt``):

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
     - +11.7 ps
     - +144.8 ps
     - +209.2 ps
     - +36.2 ps
     - +19.7 ps
     - +8.0 ps
   * - shift
     - +244.2 ps
     - +470.7 ps
     - +578.9 ps
     - +36.2 ps
     - +19.7 ps
     - +8.0 ps

Our checks on the top (``runs/excerpts/swz_r36_own_checks.txt``): the
feature length check passes on its GDS (200 merged M8 shapes and 96 of M9,
no edge under 40 nm), ``make gates`` passes, and the rules check fails with
6 trunk segments (7.4 um) below M6 on four nets, against 13 (7.6 um) in
r35. The bump sources that the run wrote equal the committed
``signoff/swz_top.sources.toml``. The mutant proofs pass. ``make check-rules-cases`` fails on r36's slice:
the bad rules databases are rejected as they must be, but the trunk layer
case could not build its low database (FLW-0148: the detailed router kept
``u_address_generator.s2_clock`` on its layers), so that case did not run;
it is a listed miss, not traced. The sign-off command on the top, the
hand-off and the target checks of the release run had not ended when this
record was written, so r36's top has
no sign-off verdict yet.
