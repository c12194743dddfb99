====================================
Tile: port revision at placement
====================================

What was run
============

``make tile-rev2`` on the same netlist and slice views as the base
placement (``runs/tile_placement.rst``), in three forms:

* the base placement with the revised pins and budgets, as placed
  (``rev2_pins.tcl``, ``build/tile/rev2/base_placement*``): the latent-out
  bus in the middle third, activation in the east third, bit order kept,
  ``wgt_`` inputs at 440 ps and ``lat_`` outputs at 450 ps;
* the same after the repairs that the revision's ECO may make: the soft
  blockages beside the port registers removed, the 598 north port buffers
  moved to the top row under their new pins, then ``repair_design`` and
  legalization with every other cell locked
  (``base_placement_repaired*``);
* the revision placed afresh from its own floorplan
  (``build/tile/rev2/2_place.odb``), with the port registers in the same
  fixed block at x = 527.3 to 546.2 um.

Timing is at SS with ideal clocks, as for the base, and in sign-off's func
mode (``scan_en`` and ``test_mode`` at 0). ``repair_timing`` was not run on
the revised pins: it works on every violating endpoint, and the tile's own
internal misses (down to -640.8 ps) are the base's, not the revision's.

Result
======

Worst setup slack in ps, func mode:

=====================  ========  ===============  ===============  ==========
Port group             Base      rev2 on base,    rev2 on base,    rev2 from
                                 as placed        after repair     floorplan
=====================  ========  ===============  ===============  ==========
weight stream in       -19.4     -129.4           -95.3            -89.4
``wgt_ready``          73.4      73.4             72.5             92.3
activation in          193.0     -111.0           -52.2            38.3
``act_ready``          219.8     -83.0            -21.8            14.3
latent out             39.5      -311.7           -161.4           -12.4
``lat_ready``          -233.0    -499.4           -399.1           -58.2
register port in       1161.4    1161.4           1161.4           1181.3
register port out      1296.1    1296.1           1296.1           1312.7
WNS                    -640.8    -640.8           -640.8           -912.3
TNS                    -218,794  -275,998         -224,783         -251,468
=====================  ========  ===============  ===============  ==========

The repair added 392 cells, resized 58 and moved the 598 port buffers:
1,048 cells against the revision's limit of 2,000. Legalization moved no
cell more than 59.3 um.

Causes
======

As placed, each north port buffer sits at its old pin, so every moved bit
runs from the new pin back to the old place and on to the port register.
Moving the buffers to the new pins removes that detour and takes the
latent outputs from -311.7 to -161.4 ps. What is left is the distance from
the port registers, at x = 527 to 546 um, to the far end of the revised
latent bus at x = 270 um, against the tighter output budget of 450 ps:

::

    Startpoint: u_port_strip.lat_data[152]_reg
    Endpoint: lat_data[152] (output port clocked by clk)
     3    4.7   70.4   87.7   87.7 ^ u_port_strip.lat_data[152]_reg/QN (SDFHx1_ASAP7_75t_L)
     1   25.7  105.4   61.7  149.4 ^ place30395/Y (BUFx3_ASAP7_75t_L)
     1   11.8   90.1  127.7  277.0 v _42422_/Y (INVx3_ASAP7_75t_R)
     1   19.9   22.8   73.4  350.5 v wire31382/Y (BUFx16f_ASAP7_75t_R)
     1   20.2   22.9   89.0  439.5 v wire31381/Y (BUFx16f_ASAP7_75t_R)
     1    4.2   27.3   79.9  519.4 v output477/Y (BUFx2_ASAP7_75t_L)
                                -161.4   slack (VIOLATED)

The path takes about 130 ps in the register and its inverter and about
0.9 ps for each um of buffered wire. The farthest latent bit can then be
at most (433 - 130) / 0.9 = 337 um from its register in the base (375 ps
budget) and (358 - 130) / 0.9 = 253 um in the revision (450 ps). Both hold
for registers between x = 467 and 523 um. The activation bits, with 330 ps
both ways, reach 330 um each way and are not the limit.

``lat_ready`` (-399.1 ps), the activation and weight valid inputs (-52.2
and -95.3 ps) miss for the reasons given in the base's record: each pin
drives a wide enable or a credit counter in the same cycle. The revision
placed afresh shows that those misses shrink to -58.2, 38.3 and -89.4 ps
when the pins lie next to their logic, so a two-entry buffer behind each
of these pins removes them in both revisions.

The weight stream's -95.3 ps is ``wgt_valid`` to the credit counter at the
revision's 440 ps budget. Its data bits keep their pins and meet timing.

What it decided
===============

The port registers stay in one fixed block, with room on both sides, but
the block moves and its order changes:

#. The latent registers go in the west columns of the block, the
   activation registers in the east columns, the reverse of the run above.
#. The block is centred at x = 495 um, about 40 um west of the boundary of
   the middle and east thirds, which keeps every latent bit within the
   reach above in both revisions.
#. ``lat_ready``, ``act_valid`` and ``wgt_valid`` need a register right
   behind the pin (an RTL change), because no single place serves both pin
   orders for logic that fans out in the same cycle.

These were not run yet. The next base run takes the first two.

What was not checked
====================

Hold, the fast corner, routing and the real slice views. The ECO's own
steps (rip-up of the strip's M4 and M6 wires, incremental routing, the
frozen clock tree) are not modelled: cells were moved and added on the
placed base only. ``repair_timing`` was not run on the revised ports.
