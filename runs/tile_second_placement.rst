=======================
Tile: second placement
=======================

.. image:: tile_place_second.png
   :alt: placed tile's density, logic at the spine's centre and the port block in the strip

What was run
============

The first pass's placement (``tile_first_pass``) was timed again with the
constraints of 71a69fc, which cut the core reset synchronizer's clocked
paths to the three gated handshakes. The tile was then synthesized and
placed again with this record's RTL and flow in a build folder of its own,
on 8 threads, reading the views of the slice's third pass. Three trials
beside it were placed on 8 or 4 threads and judged by their timing and a
global route probe of three rounds. Timing is func mode at SS with ideal
clocks, 5% derates and 25 ps of setup uncertainty.

Cause and fix
=============

Timed with the cut constraints, the first pass's placement had two paths
over the target, ``lat_valid`` at -386.6 ps and the reduction's operand
bit ``u_reduction.first_column_a[31]`` at -120.4 ps. The stage's own
summary had given the latent port's slack as +63.6 ps, since its query
took the first path group's worst path, a max delay path from ``rst_n``,
and not the worst of all. The query now sorts by slack.

``lat_valid`` came from the flop that was meant to be the port's own copy
of the valid, 313 um west of the pin in the port register block. The
synthesized netlist has no ``lat_valid_q_reg``. ``opt_merge`` merged the
two flops, since their next states were the same function of the same
signals, and ``keep`` on the copy does not stop it. One flop therefore
drove the packer, the 256 data enables and the port. Moving that flop
beside its pin (a trial with the flow alone) made it worse, -686.5 ps,
since the gate in front of the pin stayed on the internal tree. The copy
now holds on its own output (``lat_valid_port_q`` in the port strip), so
the two flops have different inputs and both survive synthesis. The
assertion ``lat_valid_copy`` still holds them equal, and the bench passes
16 of 16 runs. Placement fixes the copy beside ``lat_valid``.

A trial that removed the 5,477 synthesis buffers before placement, so that
repair would build every tree by place, came out worse (-209.1 ps, 68
endpoints over) and was dropped.

::

    tile place: u_port_strip.lat_valid_port_q_reg fixed beside lat_valid at x = 808.33 um
    final |     215 |     887 |      390 |      1 |    72 |    +0.0% | -186.324 |    -5646.3 |     -519.7 |     25 | u_reduction.first_column_a\[31\]_reg/D
    tile place: func mode setup WNS -180.9 ps, TNS -461.9 ps at the slow corner

Results
=======

==========================  ============  ============  ============  ============  ============
Placement, func at SS       First pass,   Flow only,    This record   Buffers       Spread block
                            new SDC       copy moved                  removed       alone
==========================  ============  ============  ============  ============  ============
setup WNS                   -386.6 ps     -686.5 ps     -180.9 ps     -209.1 ps     -170.2 ps
setup TNS                   -507 ps       -45,784 ps    -462 ps       -4,913 ps     -4,341 ps
endpoints over              2             707           24            68            39
second worst endpoint       -120.4 ps     -324.1 ps     -34.1 ps      -204.3 ps     -148.6 ps
``lat_valid`` slack         -386.6 ps     -686.5 ps     +6.3 ps       not read      +9.0 ps
route probe overflow        161           not run       233           270           255
                            (f9de86b)
==========================  ============  ============  ============  ============  ============

This record's placement has 60,525 standard cells, 14,405 flops, of which
14,399 are scan flops, and an SLVT share of 9.1%. Every port group meets
its budget except ``lat_data[50]`` and three other latent bits, each
within 2.1 ps.

One endpoint keeps the tile from the target of -42 ps. The select of
``first_column_a[31]``, the sum-of-squares valid, leaves its flop at
x = 370 um, goes east through a synthesis buffer placed at x = 764 um
with the eastern loads, and comes back 600 um to the bit's gate at
x = 160 um. The other 31 bits of the operand meet. The next endpoints are
``column_norm[19]`` at -34.1 ps and ``first_column_b[31]`` at -25.3 ps.

Every congested gcell of the probe lies in the port strip at x = 400 to
500 um, over the port register block, where 334 registers stand in 7
columns 20 um wide. A third trial spread the columns to four register
widths (``TILE_PORT_BLOCK_PITCH=4``, on top of the removed buffers), and
the probe fell from 270 to 72. A fourth, with the spread block alone,
left 255 (233 with two widths), with 71 of it now at x = 500 to 600 um,
and placed at -170.2 ps with 39 endpoints over, the register file's
settings among them at -148.6 ps. The spacing of the columns is therefore
not what decides the strip's overflow, and the default stays at two
widths.

What failed or went unchecked
=============================

* The placement target of -42 ps is missed at one endpoint, by 138.9 ps.
* This placement has not been taken through the clock tree or routing.
  The first pass's detailed route was stopped (``tile_first_pass``).
* The overflow moves between placements by some tens of gcells, and each
  trial was placed once, so differences of that size are not judged.
* The port revision placement (``tile_rev2_placement``) was not run again
  with this RTL.
