=================================
Tile: second routed pass
=================================

.. image:: tile_second_route_place.png
   :alt: placed tile's density on the 25 um strip, logic along the spine's centre

What was run
============

The top's RTL of e42526a was synthesized, placed, given its clock tree
and routed with ``make tile-route`` in ``build/tile`` on the flow of
c3acdba: placement and clock tree on 8 threads, global route on 6 and
detailed route on 10. The slice's views came from a rebuild of the
slice's third-pass flow on the slice RTL of 69d90cd (``make
slice-views SLICE_THREADS=12``), since the assertion guards of e42526a
change the slice's netlist by synthesis order alone (``reset_guard``).
That rebuild reproduced the third pass's figures at global route
exactly (-13.4 ps func, -17.6 ps hold) and routed to 0 violations. The
views were copied to a folder of their own and named by
``TILE_SLICE_VIEWS``.

Probes read the databases of each stage: the clock arrival at every
register of the port strip against the mean of all registers, the clock
path of chosen registers buffer by buffer, and the hold misses before
repair by kind. A trial of the global route with its repair on
(``TILE_ROUTE_REPAIR=1``) ran beside the detailed route in a folder of
its own on 4 threads. Timing is func mode at SS with 5% derates and 25 ps
of setup uncertainty, and hold at FF, unless a row says otherwise.

Cause and fix
=============

Global route. On the 25 um strip the global route leaves no overflow at
all (1,095 on the 15 um strip of the first routed pass), in 9 min 40 s.
The router then writes no congestion report, and the detailed route
stage stopped on the missing file. The global route stage now writes an
empty report in that case (c3acdba).

::

    Total         17691913       2440323           13.79%             0 /  0 /  0
    tile global_route: func mode setup WNS -578.1 ps, TNS -35063.3 ps at the slow corner

Setup at global route. The worst paths end on the east slices' control
inputs, ``u_slice_3/ctl_scale_token[0]`` at -578.1 ps. Its last net runs
from a BUFx24 wire buffer to four loads with 111 fF, and the routed wire
adds 987 ps with a slew of 2.98 ns at the slice pin. ASAP7's M2 and M3
have 46 and 36 ohm/um against the estimate's mix of 32, so a long net
that global route keeps low is far slower than placement saw. With the
repair at global route on, ``repair_design`` mends 167 slew misses with
260 buffers in minutes, since nothing overflows now, and setup repair
takes the stage from -578.1 to -296.9 ps, with 43 of 854 endpoints left.
The first pass had turned the repair off because ``repair_design`` did
not finish its first net in 30 minutes on the overflowed route. The
trial's hold repair had not finished its first pass after 25 minutes and
was stopped. A second trial without it ended at -290.7 ps (TNS -4,818
against -35,063 ps) with no overflow after the incremental route, in 33
minutes on 2 threads. The stage now repairs slew and setup by default
(``TILE_ROUTE_REPAIR``) and leaves hold to the clock tree stage
(``TILE_ROUTE_HOLD_REPAIR``). This pass's detailed route had started
from the global route without repair, and its figures below are of that
route.

::

    0* |  0 |    0 |   0 | 0 |  0 | +0.0% | -578.074 | -24563.2 | -33276.8 | 854 | u_slice_3/ctl_scale_token[0]
 final | 159 | 1256 | 338 | 1 | 38 | +0.0% | -296.888 | -11107.5 |  -3786.1 |  43 | u_slice_5/scan_in[2]

Detailed route. Started from the global route without repair, on 10
threads, the route fell from 29,874 violations after iteration 0 to 1
after iteration 5, and iteration 6 left that one: a metal spacing fault
on M6 on the clock net ``clknet_0_u_output_packer.g_entry[5].entry_clk``
at (486.6, 188.9) um in the spine. The port register block, where all of
the first pass's 159 violations lay, is clean. The route took 2 h 16 min
43 s and peaked at 21 GB.

::

    [INFO DRT-0199]   Number of violations = 1.
    tile detailed route: 1 DRC violations left

=========  ==============  ============  ==============  ============
Iteration  First routed    Time          This pass       Time
           pass                                          (10 threads)
=========  ==============  ============  ==============  ============
0          28,516          54 min 34 s   29,874          39 min 20 s
1          4,973           1 h 5 min     4,813           45 min 15 s
2          3,907           35 min        3,470           26 min 12 s
3          585             21 min        108             14 min 22 s
4          352             8 min         2               6 min 57 s
5          231             3 min         1               2 min 16 s
6          159             2 min 50 s    1               2 min 16 s
=========  ==============  ============  ==============  ============

Clock tree and hold. The measured balancing brought 70 groups to 684.8
to 703.9 ps at SS with 505 chain buffers. Hold repair then added 14,481
buffers, stopped at its limit and left -116.4 ps. A probe of the tree
before repair counts 6,173 hold misses at FF: 5,316 are scan hops
between registers (worst -71.9 ps), 334 are port inputs (worst
-196.5 ps), 514 are other register paths (worst -45.7 ps) and 8 are
port inputs into slices. Most hold buffers therefore go to scan hops,
which the chains take across clock branches that are balanced at SS and
part at FF.

Port registers. At the tree's placement estimate, the 846 registers of
the port strip arrive from 714.2 to 918.7 ps at SS, 746.3 ps on mean,
against 698.5 ps over all 14,315 registers, and 615 lie outside the
limit of 41.7 ps. On the global route's parasitics they arrive from
728.7 to 952.8 ps against a mean of 732.3 ps, and 105 lie outside. At
FF the gap widens: the hold report clocks ``wgt_beat_data[28]`` at
510.1 ps against a mean of 385.2 ps. The clock path shows why. The
strip hangs off the leaves of the spine's tree, and each branch crosses
the north slice row in one net of 155 um, since no buffer can stand over
a slice, and then runs up to 128 um along the strip. Those wires are a
large share of the strip's latency, and wire delay does not shrink at FF
as the cells of the rest of the tree do.

::

    clkbuf_6_39__f_clk_regs   BUFx12_ASAP7_75t_L    at (376.4, 224.1), out arrival 622.3
    wire35997                 BUFx12f_ASAP7_75t_SL  at (435.7, 224.4), net 52 x 155 um, out arrival 657.8
    wire35996                 BUFx16f_ASAP7_75t_SL  at (488.2, 379.6), net 128 x 13 um, out arrival 759.9
    clkbuf_leaf_92_clk_regs   BUFx12_ASAP7_75t_L    at (499.1, 379.9), out arrival 804.2

The fix belongs to the tree. The strip needs branches that climb the
north row in the channels between slices, with buffers in the channel,
so that the strip's latency is made of cells as the spine's is, and the
scan chains need ordering by clock branch after the tree. Neither is in
this pass.

Results
=======

==========================  ============  ============  ============  ============
Stage, func at SS           First routed  This pass     Repair at     Slew and
                            pass                        global route  setup repair
==========================  ============  ============  ============  ============
placement setup WNS         -180.9 ps     -66.2 ps      as this pass  as this pass
hold buffers at the tree    14,098        14,481        as this pass  as this pass
hold WNS after the tree     -73.9 ps      -116.4 ps     as this pass  as this pass
global route overflow       1,095         0             0             0
global route setup WNS      -692.7 ps     -578.1 ps     -296.9 ps     -290.7 ps
global route setup TNS      not kept      -35,063 ps    not finished  -4,818 ps
global route hold WNS       -161.5 ps     -116.1 ps     not finished  -121.1 ps
router violations           159           1             not routed    not routed
==========================  ============  ============  ============  ============

Sign-off
========

Fill placed 2,188,200 filler cells, and the GDS merged the slices'
layouts. ``signoff run signoff/tile.toml`` then ran on 13 threads with
``--only`` parasitics, corners, slack, clocks, electrical, routing,
power, ir, lvs, crossings, gatesim, structure, placement, macros, grid,
antenna, sdc, constrained and exceptions, in about 1 h 30 min. The tile's own
scan shift simulation passes on every chain of the final netlist (381 s).

::

    fail setup/func/SS: -0.2894 ns (at least 0), u_scale_fanout.column_data[108]_reg/QN to u_slice_3/ctl_scale_token[0]; 643 of 32798 endpoints miss
    fail port_skew/func/SS/clk: 0.15863 ns (at most 0.041665), u_port_strip.lat_valid_port_q_reg/CLK at 0.7788, mean 0.6202; 207 of 605 port registers over

=====================================  ========================  ========================
Check (sign-off unless named)          First routed pass         This pass
=====================================  ========================  ========================
setup WNS, func, SS                    -380.8 ps (555)           -289.4 ps (643)
setup WNS, func, TT and FF             -236.4 ps, not kept       -159.5 ps, -85.3 ps
output setup, func, SS                 -184.9 ps (150 of 296)    -49.5 ps (46 of 296)
hold WNS, FF                           -120.6 ps (317)           -93.7 ps (1,464)
port register skew, SS                 254.5 ps                  158.6 ps (207 of 605)
port register skew, TT and FF          234 ps and 224 ps         144.5 ps and 137.5 ps
clock pin slew, TT                     102.9 ps on 33 pins       99.2 ps on 58 pins
pins over the slew limit, SS           652 (worst 0.717 ns)      479 (worst 1.023 ns)
pins over the slew limit, TT and FF    229 and 187               46 and 22
static IR drop, VDD and VSS            3.447% and 3.389%         1.05% and 1.03%
LVS                                    31 shorts                 clean
router violations                      159                       1
gate-level bench                       0 of 24 runs              24 of 24 runs
crossings                              3 of 8 entries            every entry
scan shift, final netlist (own)        every chain passes        every chain passes
=====================================  ========================  ========================

The IR drop rests on the slices' power, which comes from the SRAMs'
typical-only model, so it is an estimate. It is fed over all the M9
straps, as in the first pass. Structure, placement, grid, macros, power,
parasitics, corners, sdc, constrained and exceptions pass. Sign-off's routing check passes, since it holds nets with a non-default
rule to the LEF's spacing, and the router's one violation is a spacing
of the clock rule. The pending rows of the gate-level bench, crossings,
routing, LVS and IR no longer fail and are gone. The IR shares pass
(``make check-ir-share``): the slice's third-pass rebuild gives 0.41% on
VDD and 0.36% on VSS, and the sums are 1.46% and 1.39% against 3%. Hold now fails mostly on scan hops, as the probe foretold, and
one port output lacks a buffer (``scan_out[35]``).

Flat timing
===========

``make check-flat-timing`` timed the tile flat on 8 threads, with the
tile's and every slice's final netlists and each one's SPEF of sign-off
(709,562 leaf cells, 9 SPEF reads), beside the tile's own timing of the
slices by their views.

::

    flat_timing: FAIL, func/SS: 9029 unannotated and 0 partially annotated drivers, such as reg_addr[0], reg_addr[1], _54839_/Y, _54841_/Y, _54843_/Y
    flat_timing: func/SS: 709562 leaf cells, 9 SPEF reads, 2 warnings, setup -0.5906 ns, hold -0.0894 ns

==========================  ==================  ==================
func mode                   Flat                Tile, slice views
==========================  ==================  ==================
setup WNS, SS               -590.6 ps           -289.4 ps
hold WNS, SS                -89.4 ps            -89.4 ps
setup WNS, FF               -285.2 ps           -85.3 ps
hold WNS, FF                -93.7 ps            -93.7 ps
==========================  ==================  ==================

In shift mode flat, setup has 7,073 ps to spare at SS and 7,269 ps at FF,
and hold misses by 52.5 ps at SS and 74.3 ps at FF.

The check fails on its own terms as well as on slack: 9,029 drivers of
the tile have no parasitics in the flat run, so the flat figures are
partly estimates, and why those nets are missing from the match was not
traced. Setup is 301 ps worse flat than through the views at SS, which
the views' arcs do not show; the paths behind that gap were not read.

The placement has 61,656 standard cells, 14,405 flops of which 14,399
are scan flops, an SLVT share of 8.8% and a design area of 249,097 um2.

Correction
==========

The IR figures above are wrong. The run of chosen checks counted the
tile's power at 40.0 mW, without the slices, and its IR drop rests on
that, and so do the IR shares. The whole run of ``whole_signoff``, with
each slice at 88.37 mW, reads 3.44% and 3.38% on this same layout.

What failed or went unchecked
=============================

* The placement misses its target (-66.2 ps against -42 ps), where the
  fourth placement of 22ccd69 met it. The netlist differs, and the
  difference was not traced.
* The port registers' lateness and the hold buffers on scan hops are
  found, not fixed.
* The router's one violation, a spacing of the clock rule, remains.
* Setup, hold, port register skew, clock slew and slew still miss.
* Flat timing leaves 9,029 drivers unannotated, and its setup gap to the
  views is not traced.
* drc, equiv, rtl, bench, coverage and mutants were not run on this
  pass. The drc figures in ``signoff/pending`` are the first pass's.
* The probes are not part of the repository. Their port register set is
  every register in the strip, which is wider than sign-off's registers
  on port paths.
