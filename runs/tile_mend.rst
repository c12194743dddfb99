==========================
Tile: clock and slew mends
==========================

What was run
============

The sixth pass (``tile_sixth_pass``) met setup and hold but missed three
clock and electrical limits at sign-off: the port register skew (56.0 ps
against 41.7 ps), the clock pin slew at TT (66.9 ps against 60 ps on 14
pins) and the slew limit on 6 pins. A new stage between the swap and the
final database (``make tile-mend``, 2137942 and 01255b2) reads the
swapped tile with sign-off's parasitics of its source and mends them.
It ran on the sixth pass's ``5_2_swap.odb``, with the same RTL, views
and flow as that pass up to the swap.

.. image:: tile_mend_routed.png
   :alt: routed tile after the mends, eight slices in two rows, the spine between them and the port strip along the north edge

Causes
======

Port register skew. Sign-off holds each register on a port path within
5% of the period of the mean clock arrival of the tile's registers. The
599 port registers hang on the strip's own branches of the tree, which the
tree stage balanced against the mean that it saw. The route after the
repair routed every clock net again and the mean moved later, so the
strip's registers read 56.0 ps early at SS (``lat_data[157]`` at
606.2 ps against 662.2 ps), and less at TT and FF.

Slew. The six misses are inputs of wire repeaters whose nets cross the
north slice row. Each runs about 140 um in a channel on M2 and M3, at
some 46 ohm/um, so its far end reads 0.33 to 0.41 ns at SS whatever the
driver: a BUFx6f drives 35 fF in 65 ps, and the rest is the wire. Rows
have no room in the channels for a repeater midway.

Clock pin slew. The weight distributor's columns 0, 1 and 3 each have a
leaf net whose registers lie 40 to 75 um from its driver, routed on M2
and M3. A faster or larger driver took column 1 only from 66.9 to
63.8 ps (BUFx16f in SLVT), since the wire sets the slew. The rotary's
``cossin[0]`` register sat alone among twelve tree buffers on a level-two
net and read 64.9 ps.

Fixes
=====

* The strip's branch cells (those with nine tenths or more of their
  registers on port paths) move a flavor slower, top of each branch
  first, while their registers come nearer the mean and setup and a hold
  floor of 1 ps hold. Hold swaps on the data paths then give back 5 ps.
* The nets of slew misses lose their wires and are typed clock while the
  global router runs, which keeps them to M5 and up; their trunks went
  to M7 over the slice, about 12 ohm/um.
* A lone register on a slow clock net gets its own copy of the driver
  beside it, fed from the driver's input net.
* After the route, ``mend_hold.tcl`` swaps the hold misses that the
  route stage's own extraction reads.

The columns' leaf nets were split as the repair splits them on the first
try. Each copy of a leaf driver stood up to 120 um from the other loads of
its parent net, whose longer wire made column 3's registers about 100 ps
later. That try's own extraction read hold -36.4 ps at FF and setup
-37.1 ps at SS into slice 3, and it was not taken further. The columns'
leaves are left as they were.

::

    mend: 599 port registers, worst offset from the mean -56.0 ps
    mend: 75 branch cells, 31 moves, worst port register offset -56.0 ps to -30.2 ps
    vt swap: hold round 1, 11 paths below 5.0 ps, 9 cells made slower, 0 moves undone
    eco: swapped, SS func, setup WNS 6.5 ps, hold WNS 7.1 ps
    eco: swapped, FF func, setup WNS 152.3 ps, hold WNS 5.3 ps
    eco: clock net clknet_2_2_0_u_rotary.rotate_clk gives its one register sink a copy of BUFx12_ASAP7_75t_L
    mend: 1 cells new or moved, 3 nets touched, wires taken off 8
    [INFO DRT-0199]   Number of violations = 57.
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed, SS func, setup WNS 6.5 ps, hold WNS 7.1 ps
    eco: routed, FF func, setup WNS 152.7 ps, hold WNS -11.5 ps
    eco: routed, 0 slew and capacitance violations
    vt swap: clock round 1, 1 paths below 5.0 ps, 3 clock cells moved, 0 moves undone
    eco: swapped, FF func, setup WNS 153.1 ps, hold WNS 5.4 ps
    mend: 4 cells swapped, SLVT share 8.1%

The route of the 8 nets without wires took about 50 minutes on 8
threads, since the router's first iteration visits the whole tile. The
hold misses after it were the rotary register's two short paths, whose
launch the new clock copy made later.

Results
=======

The whole sign-off run of the mended tile (``signoff run signoff/tile.toml
--record``, 12 jobs, started from 01255b2's final database) had judged
its checks in 143 minutes and ended ``SIGNOFF FAIL tile-base (not signed
off): 25 passed; failed: drc, electrical; open: ir, clocks``. Routing
and levels passed.

=============================  ===================================  ===================================
Check                          Sixth pass, swapped                  Mended
=============================  ===================================  ===================================
setup, SS, func                +8.2 ps                              +6.5 ps
hold, FF                       +5.4 ps                              +5.4 ps
slew, 0.32 ns                  6 pins, worst 0.406 ns               0 pins, worst 0.3127 ns
                                                                    (``wire41104/A``)
slack items                    36 of 36                             36 of 36
DRC                            not judged                           6 markers of M6.W.3
LVS                            not judged                           pass, 7 of 7
crossings                      pass, 10 of 10 (own run)             pass, 10 of 10
bench, coverage, mutants       pass                                 pass
gatesim, equiv, rtl            pass                                 pass
placement, grid, macros        pass                                 pass
power, parasitics, corners     pass                                 pass
port register skew            56.0 ps at SS                        within 41.7 ps at every corner
                                                                    (-30.2 ps at SS in the stage)
clock pin slew, TT             66.9 ps, 14 pins                     66.9 ps, 13 pins of columns 0, 1
                                                                    and 3
IR (estimate, ``tool:`` row)   not judged                           3.08% VDD, 2.94% VSS
SLVT share                     8.1%                                 8.1% (stage's count)
=============================  ===================================  ===================================

Electrical failed in this run only on the pending row for the six slew
pins, which nothing failed under any more; the row is removed.

::

    PASS  slack        36 of 36 items passed, 4867 s
    FAIL  electrical   13 of 14 items passed, 4865 s
            fail pending/*: nothing fails under the pending row tile:electrical: remove the row
    PASS  lvs          7 of 7 items passed, 3893 s
    OPEN  clocks       14 of 16 items passed, 5793 s
            fail slew/func/TT: 66.902 ps (at most 60), u_weight_distributor.g_column[1].word[5]_reg/CLK;
            13 of 15553 pins over
    FAIL  drc          3 of 4 items passed, 5182 s
            fail rule/M6.W.3: 6 of 'M6 vertical width may not be an even integer multiple
            of its minimum width' at (469.15, 269.07) in mla_tile, (468.60, 269.07) in mla_tile,
            (444.56, 206.48) in mla_tile and 3 more; stock blocks have none

The DRC markers lie on three short M6 pieces of the clock trunk nets
``clk_column_1``, ``clk_strip_branch_1`` and ``net48324``, 64 nm wide,
which the mend did not route. The repair stage gives the trunk a rule of
twice the minimum width on M6 and M7, and the deck forbids an even
multiple of the minimum width on M6. This is the first DRC judgement
since the repair stage took that rule, so the fifth and sixth passes
most likely carry the same pieces.

What failed or was not checked
==============================

* DRC: 6 markers of M6.W.3 on the clock trunk (above). A rule of three
  times the width on M6, or M7 alone, and a route of those nets would
  mend them; neither was run.
* Clock pin slew at TT stays over 60 ps on the leaf nets of columns 0, 1
  and 3, which the mend left (66.9 ps at column 1 before it). Their wires
  run on M2 and M3; moving each leaf driver to the middle of its
  registers, or a route of those leaves on upper layers, was not tried.
* The clocks check gives the port register skew as passed; its figure
  was not read from the run's report.
* Flat timing and the IR shares read a finished whole run, and were not
  run.

* The mend's figures before sign-off are the stage's own timing: sign-off's
  parasitics for the unchanged nets before the route, and the route
  stage's extraction, with the kit's via resistances, after it.
