=================================
Tile: a clock tree for the strip
=================================

What was run
============

The second routed pass's placement (``tile_second_route``) was copied to
a folder of its own and given its clock tree again with
``TILE_STRIP_CLOCK=1``, reading the same slice views, on 6 threads::

    make build/tile/strip_trial/3_cts.odb TILE_OUT=build/tile/strip_trial \
      TILE_STRIP_CLOCK=1 TILE_SLICE_VIEWS=<views of 69d90cd> TILE_THREADS=6

A probe outside the repository then read the clock arrival at every
``clk`` register of the port strip against the mean of all ``clk``
registers, at SS with placement parasitics, on the tree before repair of
this trial and of the second pass. The trial was judged at the clock tree
stage only.

Cause and fix
=============

On the second pass the strip's registers hung on leaves of the spine's
tree, whose nets crossed the north slice row unbuffered. The strip ran
late, and sign-off read a port register skew of 158.6 ps against 41.7 ps.

``cts.tcl`` now moves the ungated ``clk`` registers of the strip to a net
of their own, ``clk_strip``, driven by a buffer at their centre. The tree
builder gives that net a tree of its own, and only the buffer's input net
crosses the slices. The balancing treats the strip as a group, and pads
the others to it. The setting is on by default.

::

    tile cts: 846 strip registers on clk_strip
    tile cts: after balancing, groups from 702.3 to 721.3 ps
    probe: 846 port registers, 710.2 to 899.1 ps, mean 739.5, 4 outside 41.7 ps of the mean

Results
=======

===============================================  ==================  ==================
Clock tree stage, SS, placement parasitics       Second pass         Strip tree
===============================================  ==================  ==================
mean arrival, every clk register (probe)         698.5 ps            740.1 ps
strip registers, earliest to latest (probe)      714.2 to 918.7 ps   710.2 to 899.1 ps
strip registers over 41.7 ps from the mean       615 of 846          4 of 846
group means after balancing                      684.8 to 703.9 ps   702.3 to 721.3 ps
chain buffers                                    505                 490
hold buffers after repair                        14,481              14,460
hold WNS after repair, FF                        -116.4 ps           -156.2 ps
hold TNS after repair, FF                        -10,878 ps          -10,236 ps
port slack, weight stream in                     86.1 ps             57.1 ps
port slack, activation in                        32.3 ps             43.9 ps
port slack, lat_ready                            0.2 ps              22.1 ps
===============================================  ==================  ==================

The four registers left over are ``lat_valid_port_q`` at 899.1 ps, placed
beside its pin at the east corner, two ``spine_data`` registers of the
weight distributor at 830 ps and the first stage of the core reset
synchronizer. The worst hold after repair runs from ``lat_ready`` into
``lat_valid_port_q``, which is as late as before.

What failed or went unchecked
=============================

* The trial stopped at the clock tree. Global and detailed route,
  extraction and sign-off have not run on it, so the port register skew
  that sign-off would read is not known.
* The probe reads every register in the strip, a wider set than
  sign-off's registers on port paths, and only at SS. The spread at FF,
  where wires shrink less than cells, was not read.
* ``lat_valid_port_q`` stays 159 ps after the mean, and hold after repair
  is 39.8 ps worse than on the second pass because of it.
