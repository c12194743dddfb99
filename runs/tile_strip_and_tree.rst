==========================================
Tile: port strip, scan pins and clock tree
==========================================

What was run
============

``make tile-place`` and the clock tree stages on the top's synthesized
netlist of commit 64515a4 (the RTL before freeze), with the views of the
slice's second pass (propagated clock, ``clk`` pin load 2.3 fF, insertion
delay 289.8 ps at SS). Each run used its own build folder with 4 to 8
threads. Timing is func mode at SS with 5% derates and 25 ps of setup
uncertainty, and hold at FF. Two global routes were run by hand with three
rounds of congestion repair, to read the congestion map. The stage reached
is global route, with overflow, so nothing was routed in detail.

Cause and fix
=============

Port strip. The last global route overflowed by 121,615 over the north
row of slices. Counting the placed cells by region showed why: 1,689
output packer cells and 628 rotary cells lay in the 15 um strip, pulled
toward the port register block at x = 495 um. Their wires to the spine
crossed the north row, where M7 is the only free layer and runs north to
south, so each needed an east-west jog over a slice. The placement now
keeps a soft blockage over the strip's east two thirds during global
placement, with the north ports' buffers held where ``buffer_ports`` put
them. The strip afterwards holds no packer or rotary cell.

The blockage also pushed the strip's own logic into the spine, so that
``act_ready`` and ``lat_data`` crossed the north row twice (-292 and -294
ps). The flow now pulls the strip's registers up at their x, and every
gate whose loads all lie in the strip follows its load, level by level.
The buffers that timing-driven placement kept were placed for the old
places and still took the strip's nets down and back, so global placement
now keeps none (``-keep_resize_below_overflow 0``). Two ways of taking
them out after placement failed: ``remove_buffers`` given a list removed
all 32,402 buffers of the design, the ``scan_en`` port buffer among them,
and taking them out through the database left ``repair_design`` to stop
on signal 11.

Scan pins. The ``scan_in`` pins of slices 3 and 7 missed setup by up to
169 ps, fed over 800 um from the west edge. The scan ports of slices 2, 3,
6 and 7 now sit on the east edge at the spine's height. The floorplan
check holds them there (``ports/east``) and fails on the earlier
placement, whose 32 ports were all on the west edge:

::

    FAIL  ports/east: 0 of 32 scan ports of slices 2, 3, 6 and 7 on the east edge (planned 32)

Clock tree. The tree builder hangs the clock gates on a tree of their own,
and the gated registers came 60 to 370 ps after the ungated ones, so that
hold repair stopped at its buffer limit (``tile_backend``). The stage now
balances by measurement. It groups the registers by the clock gate that
drives them, the ungated registers and each slice (its pin arrival plus
the view's insertion delay), moves a gate whose group is later than the
ungated registers and the slices one buffer up the tree, at most four
times, and then puts a chain of ``BUFx2`` in front of every other group's
head, in two passes, the second with the measured delay of a chain buffer
(18.6 ps at SS).

::

    tile cts: balance pass 1, 70 groups from 442.6 to 707.3 ps
    tile cts: 385 chain buffers, 18.6 ps each at SS
    tile cts: after balancing, groups from 688.7 to 707.3 ps

The balance holds at SS only. The port strip's leaves hang on wires across
the north row, where no buffer can stand, and wire delay shrinks less at
FF than the chains' cell delay, so the strip's registers came up to 200 ps
after the others at FF. Input ports, whose budgets count from the port
registers' mean arrival, then missed hold, and hold repair stopped at its
limit of 20% of the cells. Giving each strip leaf a group of its own and
moving late leaves up the tree made every group later (688 to 707 ps
became 1,105 to 1,414 ps), since each move lengthened the wire across the
row and loaded the branch above. That change was taken out.

Global route. The congestion map of the tree stage shows two causes. The
spine's centre, x = 400 to 600 um, has more east-west demand than its 40
um carry, and nets there detour over both rows of slices, where no layer
runs east to west. Nets that cross the north row are assigned to M3 over
the slices rather than M7, which carries 1.19% of its capacity. Only 306
nets cross the north row, so M7 could carry all of them, and why the
router does not assign them there was not found.

Results
=======

===========================================  ============  ============  ============
Run (func, SS)                               Strip open    Strip kept,   Strip kept,
                                             (last run)    logic pulled  no kept
                                                                         buffers
===========================================  ============  ============  ============
placement setup WNS                          -190.9 ps     -411.7 ps     -619.9 ps
placement setup TNS                          -14,350 ps    -14,164 ps    -470,801 ps
packer and rotary cells in the strip         2,317         0             0
``act_ready_q`` at placement                 met           -411.7 ps     met
slice ``scan_in`` pins                       -168.8 ps     met           met
tree groups after balancing, SS              not built     not built     688.7 to 707.3 ps
setup WNS after the tree and repair          not run       not run       -789.9 ps
hold WNS at FF after repair                  not run       not run       -162.8 ps
hold buffers (stopped at 20%)                not run       not run       11,007
global route overflow (3 rounds)             121,615       not run       226,653
===========================================  ============  ============  ============

The last column's worst placement paths are the slices' control inputs of
slices 3 and 7 (``ctl_inv_n``, -619.9 ps) and ``lat_valid`` (-559.7 ps),
long nets that no kept buffer shortens at placement. The repair after the
tree brings func setup to -789.9 ps, the worst on ``lat_valid``.

What failed or went unchecked
=============================

* Detailed routing, fill, GDS and the tile's whole sign-off, because
  global route overflows. The global route stage of the flow was stopped
  after 15 of its 50 rounds of congestion repair.
* Hold at FF after the tree, with the port strip's leaves late.
* Every run here used the RTL before freeze (64515a4) and the slice views
  of the second pass. The frozen RTL has not been placed at the tile with
  these flow changes.
* A taller spine (70 um, die 812 x 395 um, aspect 2.05) is being placed
  to test the first cause of the overflow, see below.
