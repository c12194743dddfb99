=================================
Tile: IR drop at the supply pins
=================================

What was run
============

The tile's whole sign-off run of the second routed pass read a static drop
of 3.44% on VDD and 3.38% on VSS against the tile's 2%. Its ir check fed
each rail over the whole length of its 38 M9 straps and drew each slice's
88.37 mW at one node. Three things were run from its output and from new
floorplans.

* ``scripts/ir_share.py`` read that run's voltage and current maps
  (``ir/*.voltage.csv``, ``ir/*.current.csv``) and its solver scripts, with
  the LEF of the slice's fourth pass, and took the drop at the slices'
  supply pins apart from the slice's node.
* The ir check's own solver script was replayed outside sign-off, with its
  layer resistances and its rule for a feed point (a square of the strap's
  width under the point), on tile floorplans in ``build/tile/irtrial*``.
  The floorplans were made by ``flow/tile/floorplan.tcl`` with
  ``TILE_STRIP_HEIGHT=25`` (the second pass's 812 x 406 um outline) and
  the slice views of the fourth pass, and each grid trial was built on the
  same floorplan. Each slice drew 88.37 mW. The top's cells are not placed
  in a floorplan and drew nothing.
* The chosen grid was also put on a copy of the second pass's routed
  database and solved with every instance's power from the whole run.

Replayed on the old grid with the whole straps as sources, the solver gave
the whole run's 24.1 mV at the slice node and 18.40 mV at the supply pins,
the same figures as sign-off's own map.

How the supply-pin drop is taken
================================

Sign-off's solver draws a slice's whole current at the middle of its 35 M6
pin strips of each rail, which are tied into one node. The voltage map
gives that node's voltage. The current map gives every segment's current,
without its sense. Walking out from the node along each pin strip, each
segment's current times its resistance (0.38 ohm a square over the pin's
0.288 um) gives the next node, and the sense at each node is the one that
balances the currents there. The drop is read at the 630 nodes of each
slice and rail where the tile's V6 arrays land on the pins. A cross-check
on 486 pairs of M7 nodes, one computed from each of two strips, agreed
within 8 uV, so the strips' middles are one node and the via arrays'
resistance is the solver's. The cells' figure is the worst drop over every
instance of the map but the slices.

::

    ir_share: VDD u_slice_3: 18.40 mV at the worst of 630 via landings (716.648, 64.524), 23.37 mV at its centre node
    ir_share: VSS u_slice_2: 19.49 mV at the worst of 630 via landings (510.68, 38.22), 23.10 mV at its centre node

Cause and fix
=============

The drop at the supply pins was 2.63% on VDD and 2.78% on VSS, over the
2%, and that was with the whole M9 straps held at the supply. With
sources at the bumps, micro-bumps at 45 um with 25 um pads (specification,
power grid and IR drop), the old grid read 6.91% at the pins and 3.12% at
the top's own tap cells on VDD. Its M8 and M9 straps of 1.6 um every
21.6 um covered 7% of each layer for each rail, and a pad lay over one or
two of its rail's M8 crossings (90 feed points for 81 VDD bumps), so each
bump's current ran along thin M9 from one or two points.

``flow/tile/pdn.tcl`` now fills M8 and M9 with straps of 1.8 um, 1.2 um
apart, a VDD and VSS pair every 6 um. The width stays under the deck's
2 um maximum and under the 1.805 um above which M8 wants two cuts a via.
Every pad now lies over at least four straps and four M8 crossings of its
rail, and sign-off is fed at all of those via arrays: 1,296 points for
each rail in ``signoff/tile_bumps.toml``, which ``flow/tile/bumps.tcl``
writes from the floorplan and ``make check-tile-bumps`` compares. M7 is
unchanged. Doubling its straps to 5.4 um took the VDD pins from 1.60% to
1.37%, and was not taken, since M7 carries the signals across the north
row and the M8 and M9 change alone meets the share.

::

    tile bumps: 18 x 9 bumps at 45 um, pads of 25 um, on a die of 812.11 x 406.08 um
    tile bumps: VDD has 81 bumps and 1296 feed points
    VDD   tile pins   1.606   11.24    2        u_slice_2 (511.448, 4.044)      pass
    VSS   tile pins   1.594   11.16    2        u_slice_0 (100.28, 12.3)        pass
    ir_share: PASS

Results
=======

Drop in % of 0.7 V. Floorplan rows draw only the slices' power.

=============================================  ===========  ===========  ===========
Grid and sources                               slice node   supply pins  top's cells
=============================================  ===========  ===========  ===========
old grid, whole M9 straps, routed, whole run   3.44, 3.38   2.63, 2.78   1.05, 1.13
(sign-off, VDD and VSS)
old grid, bumps, floorplan, VDD                7.64         6.91         3.12
M8 and M9 1.6 um every 10.8 um, VDD            4.20         3.36         1.04
M8 and M9 2.0 um every 6 um, VDD               2.41         1.46         0.38
M8 and M9 1.8 um every 6 um (taken), VDD, VSS  2.52, 2.49   1.60, 1.59   0.43, 0.50
the same with M7 every 5.4 um, VDD             2.01         1.37         0.42
taken grid on the routed second pass, whole    2.53, 2.49   1.61, 1.59   0.97, 1.03
power, VDD and VSS
=============================================  ===========  ===========  ===========

On the last row ``scripts/ir_share.py`` adds the slice's own 0.53% and
0.47% and passes: 2.13% on VDD and 2.06% on VSS against 3%, with the
supply pins at 1.61% and 1.59% and the top's cells at 0.97% and 1.03%
against 2%. The slice's figure is an estimate, since its SRAMs have a
typical-only model.

What failed or was not checked
==============================

Sign-off's own ir check has not run on the new grid. It needs a routed
tile with the grid, whose workload simulation and extraction it repeats,
and the next tile pass gives that. Its figure at the slice node will still
exceed 2% (2.53% in the replay), since the node carries the slice's own
current along its pins, so the ``tile:ir`` row stays as a fault of the
command while ``scripts/ir_share.py`` checks the share.

The new grid's rules were checked on the floorplan only, with a run-time
copy of the kit's deck cut to the M7, V7, M8, V8 and M9 rules and the
spacing and width of V6. It found no marker in a rule that sign-off
judges, and 60 V6.M7.AUX.2 and 225 V7.M8.AUX.2 markers (189 on the old
grid) in rules that it leaves out as stock. Sign-off's drc check has not
run on a routed tile with the grid.

The committed feed points match a floorplan of 812.11 x 406.08 um. With
``TILE_STRIP_HEIGHT`` at the flow's 30 um, the floorplan stops on the
fourth pass's slice views (a spine of 65.9 um against 70), so the next
outline is not yet known, and ``make check-tile-bumps`` must pass on its
floorplan before sign-off. The bumps' own resistance and the package's are
left to the chip's analysis.
