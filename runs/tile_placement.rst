============================
Tile: placement of the base
============================

What was run
============

``make tile-place`` (``TILE_VARIANT=base``) on the second synthesis run
(47,821 cells), with the provisional slice views of
``scripts/tile_slice_abstract.py`` at the slice's floorplan outline of
191.808 x 153.36 um. Those views assume 50 ps of setup and 100 ps from clock
to output at every slice pin, so every figure that crosses a slice pin is
an estimate. Timing is at SS with ideal clocks, 5% derates, 25 ps of setup
uncertainty and the placement's wire estimate.

The floorplan came out at 805.2 x 364.2 um (aspect 2.21), with channels of
11.86 to 11.90 um, a spine of 40.2 um and a port strip of 15.1 um. The
``act_`` and ``lat_`` port registers (347) sit in seven columns from
x = 527.3 to 546.2 um, with room for the revision's buffers from 508.4 to
565.1 um.

Five runs were needed before the flow finished and its timing could be
read. Each step below changed the flow or the constraints.

Repair that did not end
=======================

Timing-driven global placement sat for over 20 minutes at its first
repair, with no net repaired:

::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
    ---------------------------------------------------------------------
            0 |     +0.0% |       0 |       0 |             0 |     86526

Stack samples showed the timer rebuilding the parasitics of one 15,000-pin
net and recomputing every register check after each repaired net
(``EstimateParasitics::makeSteinerTree``, ``findCheckEdgeDelays``). Three
causes were removed in turn:

* ``scan_en`` reached all 15,000 SE pins on one net. It is now buffered as
  a tree of 24 loads a buffer before placement, and the tree is built again
  from the placed loads after global placement.
* The clock ports carried the port driving cell with every register of
  their domain as load. Until the tree is built the clocks now have an
  ideal slew of 20 ps, and flops and clock gates keep their sizes, so a
  repair no longer changes the load of the clock net.
* Every port drove its loads directly. ``buffer_ports`` now isolates them.

With these, global placement and repair take about 20 minutes in all.

Other faults found on the way
=============================

* A placement region (fence) for the port registers did not converge:
  ``GPL-0302 Target density 0.5500 is too low for the available free area.
  Automatically adjusting to uniform density -0.0100.`` The port registers
  are now placed by script in port order, fixed through global placement
  and legalized with the rest.
* Hard blockages for the revision's room covered taps:
  ``DPL-0004 Placed in rows check failed (56).`` The two blocks are now soft
  blockages, which global placement keeps free and taps and legalization
  may use.
* The ``sync_reset`` stages' D and SETN pins had 3.3 ns of slew, because one
  tie cell drove every constant of the tile. ``repair_tie_fanout`` now gives
  each tied pin its own tie cell.
* The worst setup slack was -2510 ps, all from ``scan_en`` as an input
  clocked by mclk: its second input delay, on mclk, made it the start of a
  crossing. ``scan_en`` and ``test_mode`` now count from clk alone, so their
  paths to the mclk flops fall under the crossing bound.
* After legalization, SE pins had slews of up to 1.84 ns: tree buffers
  placed at a group's centre landed over a slice and were moved far from
  their loads. A second ``repair_design`` and legalization now follow the
  first.
* ``rst_n`` to ``lat_valid`` missed by 56 ps: the pin sat in the spine band,
  about 990 um from ``lat_valid``. ``rst_n`` now enters at the west end of
  the port strip, and the bound to the gated outputs is one period from pin
  to pin.

Result
======

From ``place_timing.txt``, ``place_func.txt`` and ``place_cells.rst``. The
flow's constraints leave ``scan_en`` free. Sign-off's func mode holds it at
0, and is the mode of the -42 ps target.

==============================  ==================  ==================
Figure                          Flow constraints    func mode
==============================  ==================  ==================
setup WNS, ps                   -673.8              -640.8
setup TNS, ps                   -3,752,253          -218,794
violating endpoints             over 3,000          1,016
weight stream in, ps            -19.4               -19.4
``wgt_ready``, ps               73.4                73.4
activation in, ps               193.0               193.0
``act_ready``, ps               219.8               219.8
latent out, ps                  39.5                39.5
``lat_ready``, ps               -233.0              -233.0
register port in, ps            1161.4              1161.4
register port out, ps           1296.1              1296.1
==============================  ==================  ==================

======================================  ==========
Figure                                  Value
======================================  ==========
standard cells (no taps or fill)        57,095
buffers and inverters                   19,113
scan flops                              13,322 of 13,328
taps and end caps                       3,646
SLVT share                              2.7%
utilization (cells, taps, slices)       84%
top chains 32 / 33 / 34 / 35            86 / 4,422 / 4,422 / 4,422 flops
======================================  ==========

The six flops left without a scan twin are the stages of the three
``sync_reset`` instances (``DFFASRHQNx1``, which has no scan twin).

The target of -42 ps is missed by 599 ps. The worst func endpoints, by
group:

====================================================  ========  =========
Endpoint                                              Worst ps  Endpoints
====================================================  ========  =========
``u_rotary.operand_element[*]``                       -640.8    16
``u_output_packer.g_entry[*].last``                   -543.2    13
``u_port_strip.lat_data[*]``                          -453.7    256
``u_rotary.state[*]``, ``scale_beat``                 -420.4    4
``u_output_packer.count``, ``read_pointer``           -394.3    9
``scan_out[*]``                                       -365.2    11
``u_reduction.u_add_*`` (FP32 adders)                 -267.9    about 300
``u_reduction.u_rsqrt.product_3``, ``sum_row_2``      -248.2    48
``u_register_file.u_records``                         -219.7    15
``u_result_collect.norm_max``                         -177.2    5
====================================================  ========  =========

Causes
======

The layout picture (``build/tile/base/place.png``, placement density)
shows the spine's cells packed into its middle 430 um and the port strip
crowded from x = 400 to 660 um. The 256 ``lat_data`` port registers pull
the output packer's queue (3,860 flops) into the port strip, while the
rotary unit that reads the queue head stays in the spine, so its path
crosses the north slice row twice:

::

    Startpoint: u_output_packer.read_pointer[0]_reg
    Endpoint: u_rotary.operand_element[2]_reg
     4   38.1   21.2   42.1  438.3 v wire31154/Y (BUFx16f_ASAP7_75t_R)
     1   15.2   36.1  167.4  605.6 v place25672/Y (BUFx6f_ASAP7_75t_L)
     ...
     1   36.8   28.3   36.7 1286.5 ^ wire31228/Y (BUFx16f_ASAP7_75t_R)
     1    0.9   18.5  138.7 1425.1 ^ place20446/Y (BUFx6f_ASAP7_75t_L)
                                 -640.8   slack (VIOLATED)

The other groups are logic depth in one cycle, which no floorplan fixes:

* ``lat_ready`` reaches the load enable of all 256 ``lat_data`` registers
  and the queue's pop in the same cycle (``mla_port_strip``: ``lat_load``,
  ``lat_pop``), and the queue head's read multiplexer reaches ``lat_data``
  through the same enable.
* The FP32 adders of the reduction tree need more than the two cycles that
  the plan costs for an add at SS: the alignment stage (``small_operand_q``,
  ``near_difference_q``) misses by up to 268 ps and the sum stage by up to
  214 ps, on paths of 27 cells.
* The rsqrt's 24 x 24 multiply misses by 248 ps in its third row stage.
* ``wgt_valid`` reaches the 12-bit credit counter through eight levels of
  logic, not only its last multiplexer as ``mla_port_strip`` intends.
* ``scan_out[*]`` runs from each slice's last chain flop to the west edge,
  up to 800 um, against the 375 ps output budget that the constraints give
  scan ports in func.

What follows
============

These are for the RTL and were not changed here:

#. Register the queue head ahead of the rotary unit and ahead of
   ``lat_data``, so that neither path crosses a slice row in the same
   cycle as the read multiplexer.
#. Put a two-entry buffer behind ``lat_ready`` (and behind ``wgt_valid`` and
   ``act_valid``), so that each handshake pin reaches one flop.
#. Give each FP32 add of the tree and the epsilon add three cycles, and the
   rsqrt multiply three. The RMS loop then takes 19 + 4 + 1 = 24 cycles,
   the limit, with no margin.

The floorplan step that is left is to keep the output packer in the spine,
next to the rotary unit, and the port strip for port logic: blockages over
the strip outside the weight third and the port register block. It was not
tried in this run.

With the slice's own views
==========================

The slice's views (``build/slice/views``, written from its placed database)
arrived after the runs above, and the same netlist was placed on them, with
the port register block moved as the port revision's record decided
(latent columns west of activation ones, centred at x = 495 um). The flow
stops there, as it must, at its constraint check:

::

    Warning: There are 36 unconstrained endpoints.
      scan_out[0]
      ...
      u_result_collect.column_norm[11]_reg/D
    FAIL: check_setup found faults, see build/tile/base/place_check_setup.rpt

The slice's Liberty has no arc to ``scan_out[*]``, because its chains are not
stitched in the database that the views come from, and none to
``res_norm[5]``, which the slice's netlist drives through a buffer from
``square_value[31]`` with no clocked path. The top registers that bit in
``u_result_collect.column_norm``. Both are for the slice's views and RTL,
not for the tile's constraints.

To read the timing anyway, the stage was run once from a copy of the
scripts in which the check only reports (``build/tile/real_views``). That
copy is not part of the flow.

==============================  ==================  ==================
Figure                          Flow constraints    func mode
==============================  ==================  ==================
setup WNS, ps                   -1233.2             -678.6
setup TNS, ps                   -4,319,390          -169,557
violating func endpoints                            810
weight stream in, ps            -30.8               -30.8
``wgt_ready``, ps               85.9                85.9
activation in, ps               209.5               209.5
``act_ready``, ps               185.7               185.7
latent out, ps                  1.0                 1.0
``lat_ready``, ps               -218.4              -218.4
register port in, ps            813.4               813.4
register port out, ps           1218.3              1218.3
==============================  ==================  ==================

The worst func groups are those of the provisional run, within 40 ps
(``u_rotary.operand_element`` -678.6, ``u_output_packer`` -488.6,
``lat_data`` -455.0), and one more: ``rst_n`` of four slices misses by
140.1 ps, because the slice's view gives that pin 441.5 ps of setup (and
``scan_en`` 421.2 ps). The specification registers every slice input at
the slice's edge, which these two pins are not. The flow's own constraints
are worst at -1233.2 ps on the paths from ``scan_en`` to those slice pins.

What was not checked
====================

Hold, the fast corner, the shift mode, routing congestion and the power
grid's drop were not run. The slice's timing is its provisional view. The
clock tree is not built, so every register is clocked ideally.
