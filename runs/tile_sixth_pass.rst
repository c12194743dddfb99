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

.. image:: tile_sixth_routed.png
   :alt: routed tile of the sixth pass, eight slices in two rows, the spine's wires between them and the port strip along the north edge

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

Route after the repair
======================

The first route of the touched nets went 6,732 and 676 violations in its
first two iterations, at 20 minutes an iteration on 6 threads, since the
router visits the whole tile in each. Its third iteration stopped at a
pin without access (``u_weight_distributor.g_column[3].data[81]_reg/SE``)
with 586 left. A second attempt from the nets of the last violations
read 9,644 after its first iteration and was stopped, about 80 minutes
into the route, to give the slice's whole sign-off run the machine.

A full route of the same tile took 67 minutes, about 10 an iteration
after the first, so the stage's first attempt now takes every wire off
and routes all nets on the kept guides (``TILE_ECO_REROUTE_ALL``, a6fa355).
On 8 threads it went from 22,996 to 10 violations in six iterations
(63 minutes, peak 15.0 GB), with none of the ``Rect Only`` markers of the
trunk left. The 5 nets of the last 10 were taken off, and the second
attempt routed them clean in 40 minutes:

::

    [INFO DRT-0199]   Number of violations = 22996.   (attempt 1, iteration 0)
    [INFO DRT-0199]   Number of violations = 10.      (attempt 1, iteration 5)
    eco: 5 nets meet the router's violations, wires taken off 4
    [INFO DRT-0199]   Number of violations = 0.       (attempt 2, iteration 3)
    eco: routed, SS func, setup WNS -27.2 ps, hold WNS 8.0 ps
    eco: routed, FF func, setup WNS 166.6 ps, hold WNS -25.7 ps
    eco: routed, 6 slew and capacitance violations

These figures are the stage's own extraction against the repaired
slice's views. Every clock net was routed again too, and the worst hold
path now ends in the weight distributor's column 0, whose capture clock
reads 498.3 ps at FF against 369.3 ps at the launching half register:
the column's last leaf alone takes 65.9 ps.

Swap, final and GDS
===================

The swap stage (``make tile-swap``) read sign-off's parasitics of the
routed tile with the signed-off slice's views. Its first run stopped at
its own check of the timer's JSON report, which on the tile, with two
clocks of no common period, opens with a warning (c4cf178 skips it). The
parasitics run before it ended FAIL only on the pending row for
parasitics, which it no longer needed; make then deleted its SS file.
That file was put back as a copy of the FF file, which is the same
extraction (sign-off's run writes one SPEF for all three corners, and its
TT and FF files are equal byte for byte), and the row was removed.

::

    eco: before, SS func, setup WNS -27.3 ps, hold WNS 8.0 ps
    eco: before, FF func, setup WNS 165.9 ps, hold WNS -25.7 ps
    eco: before, 6 slew and capacitance violations
    vt swap: setup round 1, 8 paths below 5.0 ps, worst -27.3 ps, 42 cells made faster
    vt swap: hold round 1, 143 paths below 5.0 ps, 113 cells made slower, 0 moves undone
    vt swap: clock round 1, 105 paths below 5.0 ps, 11 clock cells moved, 93 moves undone
    vt swap: clock round 2, 2 paths below 5.0 ps, 3 clock cells moved, 19 moves undone
    vt swap: load round 1, 6 pins on 6 nets over their limit, 6 loads made slower, 0 moves undone
    eco: swapped, SS func, setup WNS 8.2 ps, hold WNS 7.1 ps
    eco: swapped, FF func, setup WNS 166.1 ps, hold WNS 5.4 ps
    eco: swapped, 6 slew and capacitance violations
    vt swap: 405 cells swapped, SLVT share 8.1%

The six slew misses are the inputs of wire repeaters on long nets, worst
``wire47724/A`` at 0.406 ns. Their drivers were already of the fastest
flavor, so the swap cannot mend them. The final stage filled the swapped
database, and the GDS took 848 covered wire shapes of 32 nets.

Sign-off
========

The whole run (``signoff run signoff/tile.toml --record``, 12 jobs) was
killed by the kernel's out-of-memory guard 72 minutes in, after its power
check, when a CI rehearsal started beside it; one of sign-off's own
processes held 36 GB. The checks that it finished, and the runs of the
rest with ``--only`` that followed, read:

=============================  ===================================  ===================================
Check                          Fifth pass, repaired                 Sixth pass, swapped
=============================  ===================================  ===================================
setup, SS, func (clk)          +11.5 ps (partial run)               +8.2 ps
hold, FF                       +5.5 ps (partial run)                +5.4 ps
slew, 0.32 ns                  16 pins, worst 0.426 ns              6 pins, worst 0.406 ns at SS
crossings                      pass                                 pass, with the new reset entry
bench, coverage, mutants       pass (RTL of e42526a)                pass (RTL of d730d9d)
gatesim, equiv, rtl            pass                                 pass
placement, grid, macros        pass                                 pass
parasitics, corners, power     pass                                 pass
DRC, LVS, routing              LVS pass, DRC of an older pass       not judged
port register skew, SS         within 41.7 ps (partial run)         56.0 ps, 600 of 602 over
clock pin slew, TT             130.0 ps, 17 pins                    66.9 ps, 14 pins
sdc, constrained, exceptions   pass                                 pass
IR                             not all judged                       not judged
SLVT share                     not taken                            8.1% of 77,031 cells (final netlist)
=============================  ===================================  ===================================

The whole run failed crossings on one path that its entries did not
list: the synchronized management reset, which the mended bridge ANDs
into ``u_sync_request``'s input, reaches that synchronizer's first stage
on ``clk``. A reset entry in ``signoff/tile.toml`` now gives its reason,
and a crossings run of its own on the same netlist passed 10 of 10
items. Line and branch coverage of the mended RTL are 98.8% and 98.5%,
and the mutants 26 of 30 and 17 of 20 in control logic.

The project's own checks on the final database and netlist: the
floorplan and scan check passed 51 items with none skipped (15,547 of
15,547 scan enables on ``scan_en``), the bump feed points match the
floorplan, and the scan shift of the final netlist passed on all 36
chains. That shift ran first with the placement's chain lengths and
failed on chains 33 to 35, since the tree stage stitches the top chains
again (6,198, 4,632 and 4,628 flops); ``make signoff`` now gives it the
tree stage's log.

What failed or was not checked
==============================

* Slew is over the limit on 6 pins, the inputs of wire repeaters on long
  nets. A repeater or a new route of those nets would mend them; the
  swap cannot.
* No whole run of the tile finished, so sign-off has given the tile no
  verdict. Its checks ran in four runs: the killed whole run, the
  crossings run, and two runs of the rest.
* The clock checks, in a run of their own (54 minutes), miss the port
  register skew (56.0 ps at SS against 41.7 ps; ``lat_data[157]`` at
  0.6062 ns against a mean of 0.6622 ns) and the clock pin slew (66.9 ps
  at TT on 14 pins of the weight distributor's column 1). The route after
  the repair routed every clock net again, which the repair's clock
  figures did not foresee; neither miss was worked on.
* DRC, LVS, routing, IR and levels have not judged this pass. A run of
  drc and lvs alone was stopped when its own process passed 17 GB beside
  the run of the clock checks, to keep both from the memory guard.
* Flat timing and the IR shares read a finished whole run of the tile,
  and were not run.
* The tile was placed, its tree built and routed against views of the
  slice's tree stage, repaired against those of the slice's repair stage,
  and swapped and signed off against the signed-off slice's views.
* The route after the repair routed every net again, clock nets too, so
  the repair's hold buffers were placed for a clock that the new route
  changed. The swap then mended the hold misses of column 0.
* The SS parasitics file of the swap's source is a copy of the FF file,
  which sign-off's run wrote from the same extraction, since make had
  deleted it after that run's exit status.
