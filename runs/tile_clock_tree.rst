=============================
Tile: a clock tree by design
=============================

What was run
============

The second routed pass's placement (``2_place.odb`` and
``1_floorplan.odb``, 812 x 405 um) was copied to ``build/tile/clocktrial``
and given the new tree with the slice views of the fourth pass, on 4
threads::

    make build/tile/clocktrial/3_cts.odb TILE_VARIANT=clocktrial \
      TILE_SLICE_VIEWS=<views of the slice's fourth pass> TILE_THREADS=4 \
      -o build/tile/clocktrial/2_place.odb -o build/tile/synth.v

For the comparison, the tree of commit 8033556 (``cts.tcl`` of that
commit, with ``TILE_STRIP_CLOCK=1``) was built on a copy of the same
placement with the same views, outside the repository, and repaired with
the new ``cts_repair.tcl``. Both trees are therefore judged by the same
repair and the same measure.

``cts_repair.tcl`` writes the clock arrival of every register at SS and
FF, with placement parasitics, before repair and after it, and
``scripts/clock_report.py --arrivals`` sums them up. The scan branch
check was also run on the chains of the strip trial (``tile_strip_clock``),
where it must fail. Everything was judged at the clock tree stage.

Cause
=====

The stock builder balanced the whole ``clk`` tree by measurement at SS,
and the scan chains were stitched at placement without regard to the
tree. On the second pass 5,316 of the 6,173 hold misses before repair were
scan hops between branches that were balanced at SS only, hold repair
stopped at its limit with 14,481 buffers, and sign-off read a port
register skew of 158.6 ps and a clock pin slew of 99.2 ps on ``mclk``.

Design
======

``clock_trunk.tcl`` builds the trunk from the floorplan and finds every
position by query. The slices' ``clk`` pins form four columns, each a
south slice and the mirrored north slice above it. The columns are paired
into a binary tree along the spine's centre line, each node at the
midpoint of its children, so that every column is reached through the same
length of wire and the same buffers (``BUFx16f``): one at the top of the
channel above the ``clk`` pin, the root, a repeater and a quarter node on
each half, and the column node. Both slices of a column hang on the column
node's net. The trunk nets take a rule of double width and spacing on M5
to M7, and clock wires are estimated on M6 along the spine and M5 across
it, in both sessions of the stage.

Each column node also drives three kinds of branch buffer. One drives the
ungated registers of its section of the spine (``clk_spine_N``), one drives
the section's clock gates directly (``clk_gates_N``), and one stands at the
north edge of the spine and crosses the north row on M7 to a tap at the
centre of the section's strip registers (``clk_strip_N``). ``mclk`` has a
buffer at its pin and one at the register bridge (``mclk_bridge``). The
builder runs with ``-clk_nets`` on the taps and on every gate's output
net, with clusters of 16 sinks within 30 um.

The builder clones a gate whose registers lie far apart, and builds no
tree below a clone. Each clone now moves to the gates branch of its
nearest column, and its registers get a buffer tree by place. The
balancing by measurement stays on top of the trunk, in three passes, with
each column's gates padded together first.

After balancing, ``restitch_top_chains`` (``scan.tcl``) orders chains 33
to 35 by clock branch. Each branch goes whole to the chain with the fewest
flops, and each chain walks its branches as a loop from the west edge and
back, ending in one of the three westmost branches beside the scan pins.
Chain 32 keeps the ``mclk`` flops, synchronizer stages stay together, the
ports are unchanged, and the buffers that repair put on the old chain ends
are taken out. ``report_scan_branches`` then walks every
chain from port to port and stops the stage when a chain enters a branch
twice or misses its ``scan_out``.

Report lines
============

::

    tile clock trunk: 3 levels from the root at 500.0 um to 4 columns
    tile clock trunk: column 0, 502 strip registers on clk_strip_0
    tile cts: clone clone_1_u_weight_distributor.g_column\[3\].u_gate.u_cell on clk_gates_2
    tile cts: balance pass 1, 76 groups from 491.0 to 794.4 ps
    tile cts: after balancing, groups from 746.1 to 773.8 ps, 574 chain buffers
    tile scan: chain 34, 4773 flops on 29 branches, 28 hops across branches, 346 across leaves, 0 reentries
    tile cts: hold WNS 9.4 ps, TNS 0.0 ps

On the strip trial's chains the check fails as it should::

    tile scan: chain 34, 4771 flops on 47 branches, 2270 hops across branches, 3222 across leaves, 2224 reentries
    FAIL: tile scan: chains 33 34 35 reenter a clock branch or miss their scan_out port

Before balancing, the eight slices (pin plus the view's 220.0 ps) lay
within 19.4 ps of each other (582.6 to 602.0 ps at SS) and the spine taps
at 555.2 to 575.2 ps. The latest group was the rotary unit's gate with 768
registers (794.4 ps), and the balancing pads every other group up to it.

Results
=======

Placement parasitics, 14,315 ``clk`` registers, 600 port registers (those
behind the ``wgt_``, ``act_`` and ``lat_`` ports). Skew is the spread
from the earliest to the latest register.

=================================================  ==================  ==================
Clock tree stage                                   Tree of 8033556     Designed trunk
=================================================  ==================  ==================
chain buffers                                      492                 574
mean insertion delay, SS and FF                    677.5 and 415.1 ps  732.4 and 466.6 ps
skew, SS and FF                                    174.9 and 156.6 ps  101.8 and 76.6 ps
port register skew, SS and FF                      161.3 and 134.1 ps  41.9 and 37.8 ps
port registers over 41.7 ps from the mean, SS      1 of 600            1 of 600
port registers over 41.7 ps from the mean, FF      2 of 600            1 of 600
worst port register from the mean, SS              127.6 ps            42.3 ps
slice pin plus view, SS                            659.8 to 771.1 ps   736.7 to 758.6 ps
slice pin plus view, FF                            417.0 to 452.0 ps   464.5 to 480.2 ps
``mclk`` clock pin slew, worst, SS                 126.8 ps            28.7 ps
scan hops across branches, chains 33 to 35         5,317 (strip trial) 64
hold buffers after repair                          14,467, at its      5,347
                                                   limit
hold WNS and TNS after repair, FF                  -131.6, -3,451.8 ps +9.4, 0 ps
func setup WNS and TNS after repair, SS            -236.2, -740.1 ps   -266.1, -1,310.0 ps
=================================================  ==================  ==================

The worst port register of the new tree is ``wgt_beat_scale[2]_reg``,
42.3 ps after the mean at SS and 50.1 ps at FF. The worst setup endpoint
after repair is ``reset_n_reg/D`` with both trees, which is not a clock
path. A slice counts at the midpoint of its pin's late arrival (a path out
of the slice) and early arrival (a path into it), plus the view's
insertion delay (220.0 ps at SS, 131.5 ps at FF).

Trials on the way
=================

* A first trial padded every group up to a clone of the weight
  distributor's gate, which had no tree below it and ran at 1,167 ps, and
  put in 1,876 chain buffers. It also padded a column's gates together in
  front of a net that ``repair_clock_nets`` had split, which delayed gates
  that the padding was not measured for.
* With the clones left late, hold repair added 6,635 buffers and func
  setup ended at -284.7 ps (TNS -33,228 ps), mostly on the clones'
  registers.
* ``repair_clock_nets`` buffered one half of the trunk's root and not the
  other. The trunk now has its repeaters by design, and the limit of
  ``repair_clock_nets`` is a slice row plus the strip, since a clock wire
  must cross a row where no buffer can stand.
* With one tap for the whole strip, its tree spread over 500 um of wire.
  Each column now has its own strip tap.
* After the restitch, ``scan_out[34]`` misses its func budget by 185.9 ps.
  Taking out the old chain end's buffers and ending each chain in one of
  the three westmost branches did not change it: chain 34 ends in the
  strip's west section (``wgt_beat_data[4]_reg`` at 29.9, 392.6 um), and
  its wire crosses the north slice row to the pin at 0, 157.1 um.
* The fourth trial's repair session estimated clock wires with the
  platform's 51 ohm/um. It then read 334 of 600 port registers over the
  window at FF, and added 3,895 hold buffers. The figures above are with
  clock wires on M6 and M5, as the tree was built.

What failed or went unchecked
=============================

* The mean insertion delay is 732.4 ps at SS, over the target of 520 ps.
  The rotary unit's gate and the output packer's gates run 170 to 200 ps
  after the slices and spine taps, and every other group is padded to
  them. Hanging those gates higher up the trunk was not tried.
* The balancing measures SS only, since the builder cannot run with the
  fast corner loaded. The spread at FF is read after the tree, not
  balanced.
* ``scan_out[34]`` misses func setup by 185.9 ps, as above, and accounts
  for most of the TNS gap to the old tree. A chain must end in a spine
  branch, not a strip one, and this was not yet run.
* Global and detailed route, extraction and sign-off were not run, so the
  port register skew and clock pin slew that sign-off would read are not
  known. The trunk's non-default rule halves its resistance, which the
  placement estimate does not see.
* Nothing was run on the new 888 x 444 um outline. The scripts find the
  slices, the spine, the strip, the pins and the sinks by query.
