================================
Tile: port revision at placement
================================

What was run
============

``make tile-rev2`` on the netlist and placements of the base's record
(``runs/tile_placement.rst``), in these forms:

* the base placement with the revised pins and budgets, as placed
  (``rev2_pins.tcl``, ``build/tile/rev2/base_placement*``): the latent-out
  bus in the middle third, activation in the east third, bit order kept,
  ``wgt_`` inputs at 440 ps and ``lat_`` outputs at 450 ps;
* the same after the changes that the revision's ECO may make: the soft
  blockages beside the port registers removed, the 598 north port buffers
  moved to the top row under their new pins, then ``repair_design`` and
  legalization with every other cell locked (``base_placement_repaired*``);
* the revision placed afresh from its own floorplan
  (``build/tile/rev2/2_place.odb``), with the port registers in the same
  block as the base.

The first set ran on the provisional slice views, with the ``act_`` and
``lat_`` port registers in one block at x = 527.3 to 546.2 um, activation
columns west of latent ones. The second ran on the slice's own views, with
the block moved to x = 485.5 to 504.4 um and latent columns west of
activation ones, as this record's first set suggested. The second set has
no afresh placement: the slice's views stop the flow at its constraint
check (see the base's record), so the base was placed from a copy of the
scripts whose check only reports, and the revision was timed on that.

Timing is at SS with ideal clocks, in sign-off's func mode (``scan_en`` and
``test_mode`` at 0). Setup repair (``repair_timing``) was not run on the
revised ports: it works on every failing endpoint of the tile, and the
tile's own internal misses are the base's. The repair of single endpoints
(``rsz::repair_setup_pin``) was tried on the second set and crashed:

::

    Signal 11 received
     2# sta::Network::isTopLevelPort(sta::Pin const*) const
     3# rsz::Rebuffer::rebufferPin(sta::Pin const*)
     4# rsz::BufferMove::doMove(sta::Path const*, float)

Result
======

Worst setup slack in ps, func mode, provisional slice views:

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
WNS                    -640.8    -640.8           -640.8           -912.3
TNS                    -218,794  -275,998         -224,783         -251,468
=====================  ========  ===============  ===============  ==========

The same on the slice's own views, with the block moved west:

=====================  ========  ===============  ===============
Port group             Base      rev2 on base,    rev2 on base,
                                 as placed        after repair
=====================  ========  ===============  ===============
weight stream in       -30.8     -140.8           -142.2
``wgt_ready``          85.9      85.9             85.0
activation in          209.5     -67.9            -27.6
``act_ready``          185.7     -86.9            -37.2
latent out             1.0       -354.0           -179.0
``lat_ready``          -218.4    -482.5           -426.5
WNS                    -678.6    -678.6           -678.6
TNS                    -169,557  -230,580         -181,017
=====================  ========  ===============  ===============

The register port's slack does not move (813.4 ps in and 1218.3 ps out on
the slice's views). The repair added 392 cells, resized 58 and moved 598 on
the provisional views (1,048 in all), and added 276, resized 13 and moved
598 on the slice's views (887 in all), against the revision's limit of
2,000. In the first set, legalization moved no cell more than 59.3 um.

Causes
======

As placed, each north port buffer sits at its old pin, so every moved bit
runs from its new pin back to the old place and on to its port register.
Moving the buffers to the new pins takes the latent outputs from -311.7 to
-161.4 ps (provisional) and from -354.0 to -179.0 ps (slice's views).

What is left of the latent miss is the drivers' size rather than the
distance. Moving the block 42 um west did not help, because the worst bit
then lies 190 um from its register and its first inverter is still the
smallest size, which ``repair_design`` leaves alone below the 320 ps slew
limit:

::

    Startpoint: u_port_strip.lat_data[25]_reg
    Endpoint: lat_data[25] (output port clocked by clk)
     2    1.4   30.9   64.9   64.9 v u_port_strip.lat_data[25]_reg/QN (SDFHx1_ASAP7_75t_L)
     2   20.3  311.6  145.8  210.7 ^ _42181_/Y (INVx1_ASAP7_75t_R)
     1    3.5   34.3   81.3  292.0 ^ place29661/Y (BUFx2_ASAP7_75t_L)
     1   17.1   20.3   39.0  330.9 ^ wire32144/Y (BUFx16f_ASAP7_75t_R)
     1   17.2   22.5   70.6  401.6 ^ wire32143/Y (BUFx16f_ASAP7_75t_R)
     1   16.9   22.7   71.7  473.2 ^ wire32142/Y (BUFx16f_ASAP7_75t_R)
     1    4.2   31.6   63.7  537.0 ^ output592/Y (BUFx2_ASAP7_75t_L)
                                -179.0   slack (VIOLATED)

The inverter and the first buffer take 227 ps where a sized pair takes
under 80, so a setup repair of the port paths alone, which the revision
allows, is worth about 150 ps here. On the provisional views, with the
block at x = 537 um, the worst bit was 267 um away and took 519 ps in all.

``lat_ready`` (-426.5 ps), ``act_valid`` and ``wgt_valid`` (-27.6 and
-142.2 ps) miss for the reasons given in the base's record: each pin drives
a wide enable or a credit counter in the same cycle. The afresh placement
shows the pin-to-logic part: with the pins next to their logic those
misses shrink to -58.2, 38.3 and -89.4 ps. ``wgt_valid`` is the weight
stream's worst path at the revision's 440 ps budget; its data bits keep
their pins and meet timing.

What it decided
===============

The ``act_`` and ``lat_`` port registers stay in one fixed block between
the middle and east thirds, with room for buffers on both sides, latent
columns west of activation ones, centred at x = 495 um
(``TILE_PORT_BLOCK_CENTRE``). The base meets its own latent budget there
(1.0 ps on the slice's views), and the revision's ECO needs, on top of the
buffer moves and ``repair_design`` run here, a setup repair of the port
paths, which this study could not run.

A register right behind ``lat_ready``, ``act_valid`` and ``wgt_valid`` (an
RTL change) is needed in both revisions, because no one place serves both
pin orders for logic that fans out in the same cycle.

What was not checked
====================

Hold, the fast corner, routing, and the revision placed afresh on the
slice's views. The ECO's own steps (rip-up of the strip's M4 and M6 wires,
incremental routing, the frozen clock tree) are not modelled: cells were
moved and added on the placed base only.
