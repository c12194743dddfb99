==========================================
Tile: repair stage on the fifth pass again
==========================================

What was run
============

``make tile-eco`` and ``make tile-final`` on the fifth pass's routed
database (``tile_fifth_pass``), with the same sign-off parasitics of it,
after the changes below. The repair read the slice views of the slice's
first repaired route, and the final stage and sign-off those of its
second (``slice_repair_stage``).

Causes
======

The fifth pass's sign-off, and the probes run on its final database, left
five causes.

* The enable of ``clone_1_u_result_collect.u_ss_gate`` missed setup by
  21.2 ps. It comes from slice 0's result valid at x = 156 um and runs to
  the cloned gate at x = 806 um through an OR at (440, 242) um, whose
  other input is the test tree. The path from the OR's input to its
  output makes a detour of 109 um up towards the port strip and back.
* 22 pins broke the slew limit, worst 0.442 ns at ``wire47714/A``. Every
  one is the input of a buffer at one end of a channel between two north
  slices, driven from the other end, 145 um away. The channels hold no
  cells, so the repair cannot buffer those wires, and on M3 or M5 the
  wire alone breaks the limit.
* Hold missed by 1.7 ps at FF on 18 endpoints
  (``u_result_collect.data[508]`` into ``u_rotary.cossin[508]``), which
  the repair stage had read at its margin of 10 ps.
* LVS lost 11 M2 shapes: wire ends of 3 nm without extension after a
  pin's point, which the GDS stream drops.
* The route stage extracted its parasitics before it wrote the database,
  and the extraction drops the router's patches from the wires. The
  slice's repaired route showed what that costs at sign-off (about 8,100
  spacing and end-of-line markers in its routing check, 21,052 via
  enclosure markers in its DRC). The tile's fifth pass had the same order,
  and its routing check and DRC had not been reported.

Fixes
=====

* Before its repair, the stage moves each cell on a clock gate enable
  path that misses setup, and that makes a detour of over 10 um
  (``TILE_ECO_DETOUR``), to the middle of the pins before and after it.
* After the repair, each net whose pin still breaks the slew limit, and
  whose pins lie above and below the north slice row, loses its wires.
  The global route then has no room on M2 to M6 over that row, 5 um short
  of the slices' pin edges (``TILE_ECO_ROW_INSET``), so that those nets
  cross it on M7.
* The repair stage's hold margin is 15 ps (``TILE_ECO_HOLD_MARGIN``),
  above the 10 ps of the tree and global route stages.
* The route stage finds the nets whose wires end in such a covered
  segment and routes them again as another attempt.
* The route stage writes its database before it extracts.
* The route stage gives each wired net its routed guides back, as the
  slice's does (``slice_repair_stage``).

Repair
======

The first run stopped at ``DPL-0033``: the enable's OR had been set off
the site grid, and the detailed placer leaves such a cell where it is. The
move now snaps the cell to the nearest site of its row. The second run:

::

    eco: before, SS func, setup WNS -11.9 ps, hold WNS -5.1 ps
    eco: before, FF func, setup WNS 130.2 ps, hold WNS -27.3 ps
    eco: _80036_ moved onto its enable path, detour 109.4 um
    eco: repaired, SS func, setup WNS 4.0 ps, hold WNS 31.8 ps
    eco: repaired, FF func, setup WNS 130.2 ps, hold WNS 15.0 ps
    eco: repaired, 17 slew and capacitance violations
    eco: 1852 cells new, moved or resized, 3607 nets touched, wires taken off 1757
    eco: 17 slow nets cross the north row, wires taken off 17, M2 to M6 closed over 0.0 277.7 888.138 408.1 um

The cloned gate's enable, which setup repair had found no move for, now
reads +4.0 ps on placement estimates of the moved OR's nets. Hold repair
put in 438 buffers for the higher margin, against 298 before, so twice as
many cells and nets changed.

Route
=====

=======  ==============================  ==================================
Attempt  Nets routed                     Result
=======  ==============================  ==================================
1        touched nets                    ``DRT-1231`` on a flop's SI pin
2        that net                        0 violations, 14 covered ends
3        the 14 nets                     0 violations, 6 covered ends
4        the 6 nets                      see below
=======  ==============================  ==================================

Each wired net got its routed guides back (570,788 guides on 71,069
nets). The fourth attempt is the last that reroutes covered ends, since
the stage now only counts them and the GDS step adds their shapes.

The fourth attempt routed the six nets clean:

::

    eco: 0 routing violations
    wires: 5 nets end in a covered segment
    eco: routed, SS func, setup WNS 11.5 ps, hold WNS 29.6 ps
    eco: routed, FF func, setup WNS 120.2 ps, hold WNS 5.9 ps
    eco: routed, 16 slew and capacitance violations

These are the stage's own extraction, not sign-off's. Setup and hold are
met at every corner it reads. The slew misses are not mended: 16 buffer
inputs at the spine ends of the channels still read 0.331 to 0.425 ns.
``net47417``, one of them, runs 142 um on M3 at x = 215.5 um after its
reroute. The global route is run with ``-allow_congestion``, under which
it routed through the closed region instead of going up to M7, so the
closed layers did not bind. Those nets need their layers set for the
router in another way.

Final and GDS followed (295 shapes of 17 nets with covered ends added to
the GDS). The repair read the slice views of the slice's first repaired
route, and the final, GDS and sign-off the views of its second.

Sign-off
========

``signoff run signoff/tile.toml -D variant=base -D views=build/slice/views
--only lvs,slack,electrical,clocks,parasitics,macros -j 14``, so not a
whole run:

::

    FAIL  lvs          7 of 8 items passed, 1827 s
          fail pending/*: nothing fails under the pending row tile:lvs: remove the row
    PASS  parasitics   3 of 3 items passed, 2872 s
    OPEN  electrical   7 of 13 items passed, 2872 s
          fail slew/func/SS: 16 pins over; worst wire47685/A 0.4255 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 2873 s
          fail pending/*: nothing fails under the pending row tile:slack: remove the row
    PASS  macros       7 of 7 items passed, 2888 s
    OPEN  clocks       14 of 16 items passed, 3781 s
          fail slew/func/TT: 129.98 ps (at most 60), u_weight_distributor.g_column[3].buffer_reg/CLK;
               17 of 15547 pins over

Setup and hold pass in both modes at every corner; the two failures are
the pending rows of checks that now pass, and those rows were taken out.

=============================  ========================  ========================
Figure (sign-off)              Fifth pass                Fifth pass, repaired again
=============================  ========================  ========================
setup, SS func                 -21.2 ps, 1 endpoint      +11.5 ps
hold, FF                       -1.7 ps, 18 endpoints     +5.5 ps
hold, TT and SS                +10.3 and +15.8 ps        +20.5 and +29.6 ps
slew pins over 0.32 ns, SS     22, worst 0.442 ns        16, worst 0.426 ns
LVS                            11 M2 shapes missing      pass
=============================  ========================  ========================

.. image:: tile_fifth_repair.png
   :alt: routed tile after the second repair, M7 crossings over the north slices

What failed or was not checked
==============================

* The slew misses above, whose cause is written under Route.
* Clock pin slew misses 60 ps at TT on 17 pins of the weight
  distributor's column 3, up to 130.0 ps; port register skew passes at
  every corner. The cause was not read.
* Routing, drc, power, ir, gatesim, bench and the rest were not run on
  this database, so the routing check and DRC of a route written before
  extraction are not yet known at this level.
* The repair read older slice views than sign-off did.
