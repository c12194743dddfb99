========================
Tile: sixth pass
========================

What was run
============

The sixth pass lays out the RTL of d730d9d, which mends the input port
hang, the GEMV2 read-back of query blocks 32 to 47 and the two register
bridge reset faults (``rtl_freeze``). It ran from an empty ``build/``
with the flow of d730d9d through detailed routing, and the repair stage
of c38ca12, which also splits slow clock leaf nets as the slice's repair
does (e5f4f30). The slice's routed views were not ready when the tile started, so
synthesis, placement, the tree and routing read views written from the
slice's clock tree stage with placement parasitics
(``build/slice/views_cts``). The repair stage read views of the repaired,
routed slice (``build/slice/views_eco``). Both were written by the
slice's view rules with other sources:

::

    make SLICE_VIEWS_SOURCE=build/slice/4_cts.odb SLICE_VIEWS_DIR=build/slice/views_cts \
      SLICE_VIEWS_PARASITICS=placement build/slice/views_cts/mla_slice.lef \
      build/slice/views_cts/mla_slice_{SS,TT,FF}.lib
    make SLICE_VIEWS_SOURCE=build/slice/6_1_eco.odb SLICE_VIEWS_DIR=build/slice/views_eco \
      build/slice/views_eco/mla_slice.lef build/slice/views_eco/mla_slice_{SS,TT,FF}.lib
    make build/tile/base/5_route.odb TILE_SLICE_VIEWS=build/slice/views_cts
    make build/tile/base/5_1_eco.odb TILE_SLICE_VIEWS=build/slice/views_eco -o build/tile/base/5_route.odb

The last command also named every earlier stage's database with ``-o``,
so that make kept them while the views changed.

.. image:: tile_place_sixth.png
   :alt: placed tile of the sixth pass, cell density, busiest in the spine's middle below the port strip

Results up to routing
=====================

=============================  ========================  ========================
Figure                         Fifth pass                Sixth pass
=============================  ========================  ========================
flops after synthesis          15,547                    15,553
cells after synthesis          not kept                  54,994 (13,035 buffers)
func setup, placement          -45.0 ps (TNS -49.7)      -118.6 ps (TNS -162.2)
func setup, tree               -119.9 ps (TNS -406.1)    -187.6 ps (TNS -524.9)
insertion delay, SS mean       691.1 ps                  756.3 ps
register skew, SS              73.5 ps                   110.9 ps
hold buffers at the tree       3,468                     3,127
func setup, global route       -150.3 ps (TNS -561.7)    -163.3 ps (TNS -664.1)
hold, global route             -23.6 ps                  -53.0 ps
global route overflow          0                         0
=============================  ========================  ========================

At placement the worst path runs from the core reset synchronizer at the
north edge to the reset select gate, which placement put at the west
edge beside the ``rst_n`` pin, and back to ``reset_n_reg`` in the spine
(-118.6 ps). The ``wgt_ready`` port read -42.0 ps against its 375 ps
output budget: the inverter behind ``wgt_ready_q_reg`` stood in the
spine with its other loads, 180 um from the flop and the pin. Setup
repair after the tree and at global route took the port to +81.0 ps. At
global route the worst endpoints are, as on the fifth pass, the result
collector's cloned clock gate enables (-163.3 and -129.5 ps), which the
repair stage's pull handles, then ``reset_n_reg/D`` (-56.4 ps) and the
reduction's operand registers (-20.9 ps and better).

Detailed route took 67 minutes on 6 threads, seven iterations, at a peak
of 13.8 GB, and left 129 of the router's own violations, all ``Rect Only``
as on the fifth pass.

Repair stage
============

The repair stage read sign-off's parasitics of the routed tile, with the
views of the repaired slice:

::

    eco: before, SS func, setup WNS -61.9 ps, hold WNS -91.4 ps
    eco: before, TT func, setup WNS 132.6 ps, hold WNS -83.1 ps
    eco: before, FF func, setup WNS 167.7 ps, hold WNS -77.8 ps
    eco: 0 cells on 0 missed enable paths moved
    eco: 5 clock nets split
    [INFO RSZ-0046] Found 2170 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 535 hold buffers.
    eco: repaired, SS func, setup WNS 5.8 ps, hold WNS 15.6 ps
    eco: repaired, FF func, setup WNS 167.7 ps, hold WNS 15.0 ps
    eco: 3449 cells new, moved or resized, 5586 nets touched, wires taken off 2148

Hold read 91.4 ps short at SS, against 5.1 ps on the fifth pass. The tree
was balanced to the views of the slice's tree stage, whose clock pins
read other insertion delays than the routed slice's, which the repair
read; the hold repair put in 535 buffers for 2,170 endpoints. The clock
split took five leaf nets of the weight distributor's columns, among
them the column 3 leaf that held 17 pins at 130.0 ps on the fifth pass.

The route of the touched nets went 6,732 and 676 violations in its first
two iterations. The attempt then ended with violations left, and a
second attempt from the nets of the last violations read 9,644 after its
first iteration. It was stopped there, about 80 minutes into the route,
to give the slice's whole sign-off run the machine.

What failed or was not checked
==============================

* The repair stage's route was stopped before it finished, so the
  repaired tile has no final database, GDS or sign-off. Its figures above
  are the repair stage's own, on sign-off's parasitics for the nets it did
  not touch and placement estimates for the rest.
* The tile was placed, its tree built and routed against views of the
  slice's tree stage. The closing notes of the kit say a top balanced to
  such views missed hold on the final ones, and the hold repair above
  shows the same.
* The threshold voltage swap stage (``make tile-swap``) has not run on
  the tile.
* The SLVT share of the routed netlist, before the repair, is 8.4% of
  73,600 standard cells (``scripts/tile_cells.py --max-slvt-pct 28`` on
  the repair stage's source netlist), not on a final netlist.
