==================================
Tile: placement through clock tree
==================================

What was run
============

``make tile-place`` and ``make tile-cts`` (``TILE_VARIANT=base``, 4
threads) on the RTL of commit b7f098d, with the slice views that the slice
flow wrote from its placed database (``3_2_place.odb``, ideal clocks, no
arc to ``scan_out``). Those views put the load of every slice register's
clock pin on the slice's ``clk`` pin (2,133 fF) and give an insertion delay
of 393.9 ps (``max_clock_tree_path``), so every figure that crosses a
slice pin is an estimate. Timing is at SS with 5% derates and 25 ps of
setup uncertainty, and hold at FF with 8 ps.

The stage reached is the clock tree. Its hold repair did not converge (see
below), so global routing, detailed routing, fill and GDS were not run
through the flow. One global route of the tree without repair was run by
hand to read the congestion, and it overflowed.

Top scan chains
===============

The first placement cut the ``clk`` flops into chains 33 to 35 by x. Each
chain then ended in its own third of the tile, up to 600 um from its
``scan_out`` pin on the west edge, and the floorplan check could not trace
the chains:

::

    FAIL  scan/block_chains: 0 of 32 chains run through the blocks to their own scan output
    FAIL  scan/chains: 36 chains (planned 36), own lengths [1, 4731, 3504, 3593];
          broken: scan_in[32]: 2 scan paths leave one point; ...
    FAIL  scan/coverage: 11829 of 14281 scan flip-flops on a chain

The check stopped at every flop that also drives a port (a port register's
output reaches both its port and the next flop's SI), and did not pass the
AND gate with ``scan_en`` that the RTL puts behind each slice chain. It now
counts only ``scan_out`` ports as chain ends and follows a two-input AND
gate whose other input comes from ``scan_en``. On the slice's own stitched
database (``3_3_scan.odb`` of the slice run beside this one) the same fault
had failed ``scan/chains`` and ``scan/coverage`` (3,978 of 9,438 flops);
with the change the slice passes all 52 items, lengths 2,359 and 2,360.

The top's ``clk`` flops are now cut by height into three bands of equal
count, and each band is stitched as a loop, east along one half and back
west along the half nearer the scan pins, so that each chain ends beside
its ``scan_out`` pin. ``scripts/tile_scan_bad_input.py`` damages a copy of
the placed database (one ``scan_en`` gate fed from its data input, one scan
hop given a second load) and expects the check to fail, which it did:

::

    bad input: scan/block_chains FAIL
    bad input: scan/chains FAIL
    bad input: scan/coverage FAIL
    bad input: caught, PASS

===================================  ================  ================
Placement, func mode                 chains cut by x   chains as loops
===================================  ================  ================
``scan_out[33]`` slack, ps           -46.9             above +21.3
``scan_out[34]`` slack, ps           -221.4            above +21.3
``scan_out[35]`` slack, ps           -305.3            above +21.3
chains traced                        33 of 36          36 of 36
scan flops on a chain                11,829            14,281 of 14,281
===================================  ================  ================

After the change no ``scan_out`` port is among the 1,000 worst ``clk``
endpoints, whose last has 21.3 ps of slack. The six reset synchronizer
flops (``DFFASRHQNx1``) are not scan flops, so ``scan/flops`` still fails.

Placement results
=================

=====================================  ==============
Figure (SS, ideal clocks)              Placement
=====================================  ==============
setup WNS, flow constraints            -1,776.9 ps
setup TNS, flow constraints            -4,468,737 ps
setup WNS, func                        -285.5 ps
setup TNS, func                        -68,766.9 ps
failing ``clk`` endpoints, func        866
weight stream in, ``wgt_ready``        202.2, 71.1 ps
activation in, ``act_ready``           239.8, 109.2 ps
latent out, ``lat_ready``              17.6, 96.7 ps
standard cells, flops                  56,951, 14,287
SLVT share                             3.5%
=====================================  ==============

The flow's own figures are set by ``scan_en``, which the flow constraints
leave free with the north inputs' 330 ps budget against the core period.
The worst func paths are the reduction's FP32 adders
(``u_reduction.u_add_second``, -288 ps).

Tree builder stop (CTS-0118)
============================

::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell CKINVDCx20_ASAP7_75t_SL.

``CKINVDCx20_ASAP7_75t_SL`` is in the SLVT LEF, which the floorplan reads,
and it is not barred. In a session with both corners, the cells of the
slow corner's Liberty map to their LEF masters and those of the fast
corner's do not (``sta::sta_to_db_master`` gives NULL for every FF cell).
The tree builder picks its balancing inverter from every library loaded and
took the FF one. ``-library`` with the slow LVT library did not change the
pick. The tree is now built in a session with the slow corner alone
(``cts.tcl``) and repaired in a second session with both corners
(``cts_repair.tcl``), and the tree builder ran through.

Slices on the tree
==================

With the slices' clock pins on the tree, the builder put them on a macro
tree and matched their insertion delay with chains of up to 1,800 delay
buffers (``delaybuf_1749`` onwards). The top's registers then ranged from
3.7 to 11.4 ns of latency. The slices are now taken off the clock net
before the tree is built and hung after it, each on a buffer of its own at
the root buffer's input. Their pins then arrive at 1,242.7 to 1,496.6 ps,
of which 1,035 ps is the one ``BUFx12`` driving the view's 2,133 fF. The
timer adds the view's 393.9 ps inside each slice, as
``report_clock_latency -include_internal_latency`` shows. So the slices
do not get their latency from the view as the script intended. The tree
builder does not balance them, and their pin load comes from views written
with ideal clocks.

Clock tree and hold
===================

The register tree has 10 to 11 levels of ``BUFx12_ASAP7_75t_L`` and
reaches its earliest register at 586 ps at SS. The clock port's net also
carries two SLVT buffers that placement's ``repair_design`` put on it
(``wire28821``, ``wire28822``). The 57 clock gates
and their clones (86 sinks) are on the builder's macro tree, which it
padded with delay buffers, so the gated registers come about 345 ps later:

::

    Startpoint: u_reduction.u_add_half.g_three_stages.near_swapped_1[14]_reg
    Endpoint: u_output_packer.g_entry[5].data[136]_reg
      622.8 ^ u_reduction...near_swapped_1[14]_reg/CLK
      824.1 ^ u_output_packer.g_entry[5].u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_R)
      967.9 ^ u_output_packer.g_entry[5].data[136]_reg/CLK
     -289.6   slack (VIOLATED)

Scan hops between ungated and gated registers then miss hold. Hold repair
at FF (margin 10 ps, slice pins left out because of the view's clock pin
load) found 9,432 failing endpoints, inserted 12,695 buffers and stopped at
its limit of 20% of the cells:

::

    0     | ... | -289.633 | -685189.750 | u_output_packer.g_entry[5].data[136]_reg/SI
    final | ... | -261.997 | -158727.750 | u_output_packer.g_entry[5].data[136]_reg/SI
    [ERROR RSZ-0060] Max buffer count reached.

``-delay_buffer_derate 0`` left the tree unchanged (same latencies, same
delay buffers), so it is not the option that pads the gates' tree. The
script now takes the 67 delay buffers (``delaybuf_*``) out after the tree is
built. Ungated registers then start at 416 ps, and the worst hold miss
moves to hops between two gated columns of the weight distributor, whose
gates lie at different depths of the gates' tree:

::

      387.2 ^ u_weight_distributor.g_column[1].u_gate.u_cell/GCLK
      474.8 ^ u_weight_distributor.g_column[1].word[7]_reg/CLK
      607.8 ^ u_weight_distributor.g_column[0].u_gate.u_cell/GCLK
      785.3 ^ u_weight_distributor.g_column[0].word[7]_reg/CLK
     -239.8   slack (VIOLATED)

Hold repair then stopped at the same limit, with the miss still at
-168.0 ps:

::

    0     | ... | -239.842 | -226964.344 | u_weight_distributor.g_column[0].word[7]_reg/SI
    final | ... | -168.042 | -103468.703 | u_weight_distributor.g_column[0].scale[4]_reg/SI
    [ERROR RSZ-0060] Max buffer count reached.

The stage was stopped there, as not converging. The tree needs the gates
balanced with their branches, for example the gated nets built first and
the gates then hung on the register tree at the depth their branches
leave, which this run did not try. A first setup repair at the full
settings (``TILE_REPAIR_TNS`` 100, 10 passes) on the tree before ran 4,000
moves with the worst slack going from -1,049.4 to -1,087.8 ps on the slice
boundary (``u_result_collect.column_norm[18]_reg/D``) and was stopped too,
so the runs above repaired setup at the worst endpoint alone
(``TILE_REPAIR_TNS`` 0, one pass).

=====================================  ==============  ==============  ==============
Clock tree, SS unless noted            slices on tree  slices hung     delay buffers
                                                                       taken out
=====================================  ==============  ==============  ==============
ungated register latency, least        3,702 ps        586 ps          416 ps
latest gated register                  11,352 ps       968 ps          785 ps
slice ``clk`` pin arrival              8,733 ps        1,243 to 1,497  1,203 to 1,487
``mclk`` latency                       67 to 80 ps     67 to 80 ps     67 to 80 ps
setup WNS before repair, flow          not run         -1,843.4 ps     -1,604.3 ps
latent out before repair               not run         -752.9 ps       -513.9 ps
hold WNS at FF before repair, top      not run         -289.6 ps       -239.8 ps
hold TNS at FF before repair, top      not run         -685,190 ps     -226,964 ps
failing hold endpoints                 not run         9,432           7,025
hold buffers at the 20% limit          not run         12,695          12,682
hold WNS when repair stopped           not run         -262.0 ps       -168.0 ps
=====================================  ==============  ==============  ==============

The latest gated register in the middle column is from the worst hold
path, not a search over every register. ``mclk`` has 13 ps of skew.

Global route of the tree
========================

``global_route`` was run by hand on the tree with the delay buffers taken
out (``3_1_cts.odb``, no repair, no hold buffers), with the flow's layers
(M2 to M7) and adjustment (0.25), and three rounds of congestion repair.
It took 12 minutes and left overflow on every signal layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1708190        606159           35.49%             6 /  1 / 909
    M3             2167502        587545           27.11%             1 /  4 / 90746
    M4             1642501        544080           33.13%             4 /  1 / 374
    M5             1577420        280633           17.79%             5 /  8 / 22008
    M6             1013972        269189           26.55%            15 /  2 / 6191
    M7             1022058          8919            0.87%             1 /  1 / 1387
    Total          9131643       2296525           25.15%            32 / 17 / 121615

Of the 10,931 congestion markers, 10,528 have a capacity of 0, and they lie
over the north row of slices (y from 175 to 350 um), in the west half and
from x = 400 to 600 um, under the port strip's buses. The slices block M1 to
M6 and M7 is the only signal layer above them, and it runs north to south.
No layer over a slice carries a wire east to west, so every jog between a
strip pin and its spine register must fit in the 15 um strip or the 40 um
spine. The router put those jogs over the slices instead, and M7 carries
0.87% of the demand. Longer runs of the congestion repair did not help: an
earlier run of the same route sat 17 rounds (about 25 minutes) without
ending. The channels between slices (11.9 um) carry little of the overflow.

The overflow comes from the floorplan's layers, not from the placement
density, so no routing setting was swept. The choices are a horizontal
layer over the slices (the slice routing to M5, which moves its supply
pins off M6), or a taller port strip and spine.

What failed or went unchecked
=============================

* Hold repair after the tree, which stopped at RSZ-0060, so no
  ``3_cts.odb`` was written and no stage after it ran through the flow.
* Global routing through the flow, detailed routing, fill, the final
  DEF, GDS and sign-off. The scripts for them are written
  (``global_route.tcl``, ``detail_route.tcl``, ``final.tcl``, ``gds.py``)
  but not run through make. The hand global route above had no repair, so
  its overflow is a floor, and its timing was not read.
* Every figure across a slice pin, until views from the slice's clock tree
  are read. The slice flow had not written them during this run.
* Setup after the tree, which was repaired only at its worst endpoint
  (``TILE_REPAIR_TNS`` 0, one pass) before the hold repair stopped.
* ``gds.py`` ran once, on a DEF written from the placed database: it
  merged the kit's three cell GDS files and left ``mla_slice`` empty,
  because the slice flow had written no GDS. A routed DEF, whose vias it
  must find through the LEFs, was not streamed.

Placement on the routed slice's views
=====================================

The tile was placed twice more on commit 64515a4, with the views that the
slice's first full pass wrote from its final database (propagated clock,
extracted wires, an arc to each ``scan_out``), the top chains as loops,
and the top's synthesis mapping carries to Kogge-Stone trees as the slice
does. The runs differ in ABC's delay target only: 680 ps, the logic's share
of the period that the slice uses, and 833 ps, the full period.

=====================================  ==============  ==============
Figure (func, SS, ideal clocks)        ABC at 680 ps   ABC at 833 ps
=====================================  ==============  ==============
setup WNS                              -190.9 ps       -169.3 ps
setup TNS                              -14,349.8 ps    -11,517.0 ps
``u_output_packer.head_data``          -190.9 ps       -103.8 ps
slice ``scan_in`` pins (slices 3, 7)   -168.8 ps       -169.3 ps
``u_reduction.first_later_a``          -84.2 ps        -68.1 ps
``u_rotary.token``                     -88.2 ps        -62.5 ps
SLVT share after synthesis             9.6%            9.2%
=====================================  ==============  ==============

Both runs miss the target, and by about the same amount. The worst paths
are wires, not logic depth. ``head_data`` is reached from
``u_rotary.state`` through six buffers and about 500 ps of wire, and the
top chain ends that feed the slices' ``scan_in`` pins run across a slice
row. The difference between the two runs lies within the 30 to 50 ps that
placements of the same netlist differ by, so the flow keeps the target
of 680 ps for the reason given in ``slice_abc_delay_target``. The causes
to fix next are the rotary unit's write select into the head register,
which needs a register next to the head, and the order in which the top
chains enter the slices.
