=====================================
Tile: global routing over the slices
=====================================

What was run
============

The frozen RTL (commit cde37c6) was synthesized and placed at the tile
twice, with a 40 um and a 70 um spine, on views written from the slice's
third-pass placement (``3_2_place.odb``, ideal clock, estimated wires).
Each placement used 4 threads in its own build folder. Placement now ends
with setup repair in func mode. Each placed database was then routed
globally by the new probe (``make tile-route-probe``), which runs three
rounds of congestion repair and no timing repair, and maps the overflow by
region with ``scripts/congestion_map.py``. Four more probes on the 40 um
placement changed one thing each in the database, to find what blocked M7.

Cause and fix
=============

M7 over the slices. The global router counted 1,015,808 tracks on M7, a
fifth of the 7,205,812 that it counts once the slices are taken out of the
database. Taking out the top's M7 straps, the slice's M6 obstruction, or
every obstruction and M6 pin of the slice master changed nothing. Typing
the slice master CORE instead of BLOCK gave M7 its 5,262,171 tracks back
while M2 to M6 stayed blocked. The router therefore blocks every layer over
a BLOCK master, whatever its obstructions say, and the nets from the port
strip to the spine went over the north row on M3 and M5, which the slice
does block. The global route stage and the probe now type the master CORE
while the router builds its grid and routes, and BLOCK again before any
other step. The detailed router reads the slice's obstructions, which
leave M7 free.

The spine's centre. With M7 open, the 40 um spine still overflowed by
13,931, all of it east to west at x = 400 to 600 um, where the weight,
activation and result buses of both rows meet the reduction. The spine is
now 70 um. That gives the tile 812 x 395 um and an aspect ratio of 2.05:1,
nearer the requirements' 2:1 than the 2.22:1 of the 40 um spine, and the
floorplan check's target of 2.15 +/- 0.25 holds.

Placement repair. Global placement keeps none of its timing buffers, so
the long nets from the spine to the outer slices reached placement's end
unbuffered (-619.9 ps on the last record). Placement now repairs setup in
func mode after legalization, with ``scan_en`` and ``test_mode`` held at 0
as in the later stages.

::

    tile place: func mode setup WNS -296.4 ps, TNS -410.9 ps at the slow corner
    M7             5262171        179887            3.42%             0 /  0 /  0
    Total         16606782       2245587           13.52%             9 /  0 / 161

Results
=======

=====================================  ============  ============  ============  ============
Probe (3 rounds, placed database)      40 um, BLOCK  70 um, BLOCK  40 um, CORE   70 um, CORE
=====================================  ============  ============  ============  ============
M7 tracks                              1,015,808     1,419,784     4,854,438     5,262,171
M7 usage                               0.57%         0.34%         3.50%         3.42%
M3 overflow                            121,038       126,682       16            0
total overflow                         167,672       163,487       13,931        161
func setup WNS at placement, SS        -419.9 ps     -296.4 ps     -419.9 ps     -296.4 ps
func setup TNS at placement, SS        -4,954 ps     -411 ps       -4,954 ps     -411 ps
=====================================  ============  ============  ============  ============

The last column's overflow lies in the port strip at x = 400 to 500 um,
over the port register block. The worst func paths at placement are
``lat_valid`` (-296.4 ps), whose register drives the output packer in the
spine through a buffer tree, with the port's AND gate on a leaf of it, and
``u_reduction.first_column_a[31]`` (-107.3 ps), fed by the sum-of-squares
valid flop of the result collection across the spine.

What failed or went unchecked
=============================

* These placements read views of the slice's placement with an ideal
  clock, so paths across a slice pin are estimates. The clock tree was not
  built on them, since an ideal view's 2.1 pF ``clk`` pin would set the
  tree's target to 1.88 ns.
* The placement WNS misses the -42 ps target.
* Why the router blocks every layer of a BLOCK master was found by
  experiment only, and no option of ``global_route`` changes it.
