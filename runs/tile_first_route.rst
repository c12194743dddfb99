=================================
Tile: first routed pass
=================================

What was run
============

The second placement of the RTL of 22ccd69 (``tile_second_placement``),
on the 15 um port strip, was taken through the clock tree, global route,
detailed route, fill and GDS with ``make tile-final`` in ``build/tile``,
reading the views of the slice's third pass. The route, fill and GDS
stages were those of cacf5fa. The detailed route ran on 9 threads, and
``signoff run signoff/tile.toml -j 14`` then judged the result whole, in
about 2 h 15 min. The scan shift simulation ran on the final netlist.
Timing is func mode at SS with 5% derates and 25 ps of setup uncertainty,
and hold at FF, unless a row says otherwise.

This pass started before the third and fourth placements
(``tile_third_placement``) existed, so it shows the faults of the 15 um
strip. It was run to find every class of miss at the tile, not to close
any.

Cause and fix
=============

Clock tree. Hold repair added 14,098 buffers and left -73.9 ps. The stage
read the constraints from before the reset pins' input delays were
counted from the ideal edge, and its setup figure (-467.7 ps) is that of
the reset path, which the constraints of cacf5fa no longer give.

Global route. 1,095 of overflow remained on 205 gcells, all over the port
register block, as the route probe had foretold for the 15 um strip.

Detailed route. The route was bounded at iterations 0 to 6 and ended
with 159 violations, every one at x = 450 to 550 um and y = 350 to 400
um, the port register block. The 25 um strip of cacf5fa takes this
overflow out at placement (probe overflow 2 against 233).

::

    [INFO DRT-0199]   Number of violations = 159.
    SIGNOFF FAIL tile-base (not signed off)

=========  ===========  ============
Iteration  Violations   Time
=========  ===========  ============
0          28,516       54 min 34 s
1          4,973        1 h 5 min
2          3,907        35 min
3          585          21 min
4          352          8 min
5          231          3 min
6          159          2 min 50 s
=========  ===========  ============

The route took 3 h 10 min 48 s and peaked at 21 GB. Fill placed
1,918,292 filler cells of all three thresholds, and the GDS merged the
slices' layouts.

Found on the way and fixed before the next pass:

* The fill named only the L-threshold fillers, and detailed placement
  could not fill the gaps between R and SL cells (DPL-0050).
* The scan shift wrote both levels' final netlists to one copy, since
  they share a file name. Copies are now numbered.
* The register bridge's crossing entries named output nets that the
  final netlist renames. They now name the registers by instance
  (69d90cd), not yet run again.

Results
=======

=====================================  =======================================
Check (sign-off unless named)          First routed pass
=====================================  =======================================
setup WNS, func, SS                    -380.8 ps (555 of 32,798 endpoints)
setup WNS, func, TT                    -236.4 ps
output setup, func, SS                 -184.9 ps (150 of 296 ports, lat_data)
hold WNS, FF                           -120.6 ps (317 endpoints, act_scale)
port register skew, SS                 254.5 ps against 41.7 ps
port register skew, TT and FF          234 ps and 224 ps
clock pin slew, TT                     102.9 ps on 33 pins against 60 ps
pins over the slew limit, SS           652 (worst 0.717 ns)
pins over the slew limit, TT and FF    229 and 187
static IR drop, VDD and VSS            3.447% and 3.389% against 2% (estimate)
DRC markers                            16 M4.S.2 and 2 V4.S.1-2-3
LVS                                    31 shorts, latent data nets
router violations                      159
bench on the synthesized netlist       0 of 24 runs
crossings                              3 of 8 entries
scan shift, final netlist (own)        every chain passes (902 s)
=====================================  =======================================

The worst setup path runs from ``u_column_control[40]`` into the
``ab_buffer`` of ``u_slice_3``. The port register skew is the clock's
lateness at the strip: ``lat_valid_port_q`` is clocked at 855.5 ps
against a mean of 601 ps, and 259 of the 605 port registers lie outside
the limit. The same lateness gives the hold misses on the activation
scale inputs and the output misses on the latent data. The DRC markers
and LVS shorts lie where the router left its violations.

The IR drop rests on the slices' power, which comes from the SRAMs'
typical-only model, so it is an estimate. The gate-level bench stopped
in every run on the slice assertion ``one_store_request`` from the
random flop states.

Sign-off passed lock, size, design, bench (16 of 16), coverage and
mutants, and found that the pending rows of structure, equiv, rtl,
antenna, placement, grid, macros, parasitics, corners, power, exceptions,
constrained and sdc now pass. Those rows are gone from
``signoff/pending``, and every miss above has a row there.

What failed or went unchecked
=============================

* Every timing, clock, slew, IR, DRC and LVS figure above is a miss.
* The gate-level bench fails on the synthesized netlist, and the cause of
  the assertion from random states has not been traced.
* The crossing fix of 69d90cd has not been run.
* Flat timing across the levels and the IR shares were not run on this
  pass, since its databases were not kept.
* The third and fourth placements, on the 25 um strip, have not been
  routed.
