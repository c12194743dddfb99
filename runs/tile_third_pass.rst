==============================
Tile: third pass, to the tree
==============================

What was run
============

The tile was laid out on the 2:1 outline of ``outline`` with the clock
trunk of ``tile_clock_tree`` and the power grid of ``tile_ir``, reading
the slice views of the sixth pass's clock tree stage (propagated clocks,
placement parasitics), on 4 threads::

    make build/tile/base/3_cts.odb TILE_SLICE_VIEWS=<views of the sixth pass's tree>
    make build/tile/base/4_global_route.odb ...

Results
=======

::

    tile floorplan: die 888.14 x 444.15 um, aspect 2.00
    tile place: func mode setup WNS -49.7 ps, TNS -364.8 ps at the slow corner
    tile scan: chain 33, 4293 flops on 31 branches, 30 hops across branches, 319 across leaves, 0 reentries
    [INFO RSZ-0032] Inserted 4002 hold buffers.
    tile cts: hold WNS 9.7 ps, TNS 0.0 ps
    tile cts: func mode setup WNS -305.5 ps, TNS -3330.6 ps at the slow corner
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

==========================================  ====================  ====================
Clock tree stage, placement parasitics      Second routed pass    Third pass
==========================================  ====================  ====================
hold buffers after repair                   14,481                4,002
hold WNS after repair, FF                   -116.4 ps             +9.7 ps
port register skew, SS                      158.6 ps (sign-off)   22.8 ps
port registers over 41.7 ps, SS             207 (sign-off)        0 of 600
mean insertion delay, SS                    about 700 ps          799.0 ps
slice registers from the register mean      not read              +6.2 to +28.6 ps
func setup WNS, SS                          -274.9 ps             -305.5 ps
==========================================  ====================  ====================

The worst setup endpoints after the tree are the slices' ``scan_in``
pins in func mode, -305.5 ps on ``u_slice_5/scan_in[0]``, whose paths
from the west edge carry hold buffers, and the result collector's
``column_norm`` registers (-148.9 ps). The insertion delay is over the
specification's 520 ps target.

Global route
============

The first global route left 706 overflow in 255 gcells, all in the gcell
rows at the slices' port edges (y = 140.79 and 271.89 to 272.46 um), each
with a capacity of 0 and a usage of 1: the slice's obstruction covers the
gcell that its pins lie in. The repair after it then stopped in the
incremental route with GRT-0232. On the second routed pass, whose slice
edges fell elsewhere on the gcell grid, the overflow was 0. The next pass
needs the slice edges off those gcell rows, or the pins' gcells left
outside the obstruction, before it can route.

Slices lifted off the gcell rows
================================

The floorplan now lifts the slices and the spine by whole rows, taken
from the strip, until each slice row's pins share a gcell with the space
beyond the slice's edge. On this outline one row does it: the south row's
edge moves from 0.12 to 0.39 um above a gcell edge, and the north row's
from 0.54 to 0.24 um. The tile was then floorplanned and placed again on
the sixth pass's final views, and routed globally without repair by the
route probe, on 8 threads:

::

    tile floorplan: slices lifted 1 rows off the 0.57 um gcell rows
    tile place: func mode setup WNS -113.9 ps, TNS -4282.4 ps at the slow corner
    tile place: func mode worst latent out slack 3.4 ps
    congestion map: 0 congested gcells in build/tile/base/probe_2_place_congestion.rpt

On the final views the placement's worst paths are the reduction's
second adder column (``second_column_a`` and ``_b``, -113.9 ps), against
-49.7 ps on the tree stage's views, whose slice outputs came earlier.

What was not run
================

The clock tree, repair, detailed route, fill, GDS and sign-off of the
lifted placement.
The tile was placed and its tree built on the sixth pass's tree-stage
views, not on its final ones. A final LEF written before the views
change of this pass differed from the tree stage's in its obstruction
box, which would have failed the macros check; the views now block the
whole die on each layer, and the LEFs of the tree stage and the final
database are equal.
