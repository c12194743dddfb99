=====================================
Tile: third and fourth placements
=====================================

.. image:: tile_place_third.png
   :alt: placed tile's density, logic along the spine and the port block in the taller strip

What was run
============

The RTL of 22ccd69 was placed again twice with this record's flow, each
in a build folder of its own on 6 threads, reading the views of the slice's third pass.
Trials beside it started from the second placement's database after
global placement (``tile_second_placement``) or from this record's placed
database, ran the rest of the placement stage on 3 to 6 threads, and were
judged by their timing and by the global route probe of three rounds.
Timing is func mode at SS with ideal clocks, 5% derates and 25 ps of setup
uncertainty.

Cause and fix
=============

Wide synthesis trees. The worst path of the second placement,
``u_reduction.first_column_a[31]`` at -180.9 ps, ran through the buffer
tree that synthesis builds for the sum-of-squares valid. Synthesis builds
each tree before anything is placed and groups loads by name, so one
branch served loads at both ends of the spine, and the select went 400 um
east and 600 um back. The four operand registers of the reduction's first
two adders lie at x = 150, 350, 550 and 750 um, so the select must span
the spine whatever the tree. Placement now takes out every synthesis tree
of 32 loads or more whose loads span more than 300 um, and builds it again
from the loads' places (``TILE_WIDE_TREE_LOADS``, ``TILE_WIDE_TREE_SPAN``).
Five trees qualify, among them the valid, the reset and the latent port's
data enable.

::

    tile fanout: u_result_collect.column_ss_valid_reg, 136 loads over 665 um, 15 synthesis buffers replaced by 6
    tile fanout: u_port_strip.lat_valid_q_reg, 518 loads over 329 um, 57 synthesis buffers replaced by 22

Port strip height. Every congested gcell of the probe lay in the port
strip over the port register block. The strip carries every north pin's
wire along the edge to the block, since over the north row only M7 is
free and it runs north to south. At 15 um the gcells over the block held
16 to 21 horizontal tracks against a demand of 17 to 25. A trial that
padded every strip cell by three sites made it far worse (1,353 against
212), so the cells' density is not the cause. The strip is now 25 um
tall (``TILE_STRIP_HEIGHT``), the tile 812 x 405 um, and the probe's
overflow fell from 212 to 4.

Setup repair and slew. On the taller strip the placement ended at
-125.9 ps, with all 32 bits of ``second_column_b`` over and 610 ps of slew
at their D pins. Each bit's select gate sits at x = 769 um beside the east
slices' sums, 325 um from its register, and setup repair had taken the
wire buffers off that net. Setup repair now runs without buffer removal,
and a slew repair follows it. That holds the slew, but the full stage
still ends at -71.8 ps on the same 32 bits. The cause is where global
placement puts the select gates: beside the east slices' sums, so that the
select crosses the spine from the valid at x = 351 um to x = 769 um and
the gate's output comes back 325 um to its register at x = 444 um. About
300 ps of each path is repeated wire on either leg. Repair cannot move a
gate, so the fix belongs to placement.

::

    tile place: func mode setup WNS -71.8 ps, TNS -1066.3 ps at the slow corner
    u_reduction.second_column_b[8]_reg/D (SDFHx1_ASAP7_75t_L)  780.32  852.16  -71.84 (VIOLATED)

Gates in front of registers. After global placement, each gate that
alone drives a register's D pin and lies more than 100 um from it now
moves onto the register (``TILE_PULL_DISTANCE``), and legalization puts
it beside it. The long wire then carries the gate's inputs, which leave
registers with the whole cycle, instead of its output. 569 gates move,
and the placement, run again in a build folder of its own (the fourth
placement), meets the target with +0.5 ps and no endpoint over.

::

    tile place: 569 gates pulled onto the registers they drive
    tile place: func mode setup WNS 0.5 ps, TNS 0.0 ps at the slow corner

.. image:: tile_place_fourth.png
   :alt: fourth placement's density, much as the third

Results
=======

===========================  ============  ============  ============  ============  ============  ============
Placement, func at SS        Second        Trees,        Trees,        25 um strip,  Third         Fourth,
                             placement     15 um strip   padded strip  old repair    placement     gates pulled
===========================  ============  ============  ============  ============  ============  ============
setup WNS                    -180.9 ps     -34.1 ps      -34.1 ps      -125.9 ps     -71.8 ps      +0.5 ps
setup TNS                    -462 ps       -284 ps       -281 ps       -3,083 ps     -1,066 ps     0 ps
endpoints over               24            23            20            32            32            0
route probe overflow         233           212           1,353         4             3             2
===========================  ============  ============  ============  ============  ============  ============

Three trials on the 25 um strip's placed database, after its old setup
repair, gave the repair order its evidence. A slew repair alone left
-62.6 ps. A second setup repair after it took the buffers off again
(-45.2 ps, 610 ps of slew). Setup repair without buffer removal, after the
slew repair, left -10.9 ps at one endpoint. The stage cannot reproduce
that last figure in one pass, since it starts from global placement, and
its own result is the last column.

The third placement has 60,680 standard cells and an SLVT share of 9.2%.
The fourth has 61,828 standard cells, 14,405 flops, of which 14,399 are
scan flops, an SLVT share of 8.5% and a design area of 249,156 um2, and
every port group meets its budget, the closest ``latent out`` at +2.1 ps
and ``wgt_ready`` at +3.6 ps. On both, the floorplan and scan
check passes 45 items, and ``scan/flops`` stays open on its pending row
(the six reset synchronizer flops).

A trial clock tree on the -10.9 ps database gave the strip's ungated
registers a tree of their own from the root, balanced as one group. It
met the other groups' mean at SS (715.8 against 717.5 ps) but came 170 ps
late at FF, since a third of its delay is the wire over the north row,
which does not shrink at FF as cells do. Hold repair still added 14,287
buffers, and the trial was not kept.

What failed or went unchecked
=============================

* The trials were each placed once. Differences of some tens of
  picoseconds between placements of one netlist are placement noise, as
  the 15 um and 25 um runs of the same flow show.
* The fourth placement has not been taken through the clock tree or
  routing. Its slew report still lists seven scan_en tree buffers at up
  to 393 ps, over the 320 ps limit, and one gate at 341 ps.
* Pulling gates onto their registers is a heuristic over every register
  of the top; only its effect on this placement's timing was read.
* The port revision placement (``tile_rev2_placement``) was not run again.
