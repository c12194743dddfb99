===========================================
Outline: a 1.5:1 slice and a 2:1 tile
===========================================

Cause
=====

The requirements ask for a slice of about 1:1.5 with its long side on the
spine and a tile of about 2:1. The earlier passes held the slice to 1.25:1
and the tile to about 2.15:1, from an estimate that two rows of four slices
and a spine could not give both. A taller spine gives both, so the outline
was corrected, and the area goals of the specification (30,500 um2 a
slice, 402,000 um2 for the tile) now bound it.

Fix
===

Slice (``flow/slice.mk``, ``flow/slice/floorplan.tcl``):

* ``SLICE_ASPECT_RATIO`` is 1.5. At 54% the synthesis of e42526a gave a
  die of 212.544 x 140.400 um, and that outline is now frozen in
  ``SLICE_DIE_SIZE``. The next synthesis, with 54 um2 more cells, would
  have snapped to 212.544 x 140.940 um and moved every slice of the tile.
* Each SRAM's halo is also a hard placement blockage, since global
  placement does not read halos. A halo box can't be wider on one side
  than on the other in x (``dbBox_create`` orders its corners), so the
  pin side's 2.16 um now stands on both sides, where the earlier script
  had put the wide side on each macro's back.
* ``scan_en`` is built again by place after global placement, in groups
  of 16 loads, and ``repair_design`` keeps a 20 ps slew margin. The tree
  built before placement groups flops by name, and its leaves reached SE
  pins at 0.40 ns after routing on the fourth pass.
* Each unread ``scan_in`` gets a port buffer when the chains are stitched.

Tile (``flow/tile.mk``, ``flow/tile/floorplan.tcl``, ``flow/tile/pins.tcl``):

* The spine takes the height that a 2:1 die leaves beside the two slice
  rows and a port strip of 30 um (``TILE_ASPECT_RATIO``,
  ``TILE_STRIP_HEIGHT``).
* Each north bus spans its pin count at a pitch of 0.96 um (five M5
  tracks) instead of a third of the edge. The activation and latent buses
  share one span, activation then latent in the base and the reverse in
  the revision, so that the revision's latent bus is centred on the edge.
  The port register block sits at the centre of that span, and the weight
  bus is centred on the west third.
* ``scan_out`` ports get a buffer at their pins after the top's chains are
  stitched.

Results
=======

Slice floorplan, fifth pass (RTL of e42526a, synthesis as in 8033556):

::

    floorplan: die 212.544 x 140.400 um, aspect 1.51
    floorplan: utilization 54.0% (cells, taps and macros over 29039.4 um2 of core)
    place: setup WNS 0.3 ps, TNS 0.0 ps at SS
    place: 73245 instances, utilization 57.7% (cells, taps and macros over the core)
    scan: buffered scan_in[0] at its pin
    cts: setup WNS -10.4 ps, hold WNS 4.4 ps over both corners in func
    grt: setup WNS -13.0 ps, hold WNS -1.9 ps over both corners in func

That pass stopped at global route, because the synthesis fix of
``slice_rtl_check`` changed the netlist, and the sixth pass started from
synthesis on the frozen outline.

Tile floorplan and placement, on the fifth pass's placed slice views
(ideal clocks, placement parasitics):

::

    tile floorplan: 8 slices of 212.544 x 140.4 um
    tile floorplan: spine 130.95 um, port strip 30.24 um
    tile floorplan: die 888.14 x 444.15 um, aspect 2.00
    tile floorplan: channel u_slice_0 to u_slice_1, 11.904 um
    tile pins: weight bus, 266 pins from 20.8 to 275.2 um
    tile pins: activation bus, 74 pins from 320.7 to 390.8 um
    tile pins: latent bus, 258 pins from 391.7 to 638.5 um
    tile place: func mode setup WNS -50.4 ps, TNS -121.2 ps at the slow corner

The top's logic gathers in one block around the reduction at the spine's
centre, about 200 um wide, instead of the thin band of the 70 um spine.

Port revision at placement
==========================

``make tile-rev2`` timed the base placement with the revised pins and
budgets (``rev2_pins.tcl``), before and after moving the north port
buffers to their new pins, at SS with ideal clocks in func mode:

==========================  ============  ===============  ===============
Worst slack, ps             Base          Revision, as     Revision, port
                                          placed           buffers moved
==========================  ============  ===============  ===============
setup WNS, func             -50.4         -128.4           -142.2
weight stream in            +310.9        +200.9           +178.9
``wgt_ready``               -50.4         -50.4            -50.4
activation in               +291.3        +243.9           +207.3
``act_ready``               +115.0        -128.4           -142.2
latent out                  +3.1          -113.1           -96.7
``lat_ready``               +81.6         +37.5            +49.7
==========================  ============  ===============  ===============

The latent bus moves at most 72 um, but the base's paths carry the
placement's long-wire buffers between the register and the port buffer,
98.8 and 88.2 ps on ``lat_data[114]``, and the revision adds 75 ps of
output delay. The revision's ECO rebuffers these paths; the placement
stage does not show what that gains.

What was not run
================

The tile was placed on slice views written from the fifth pass's placement
with ideal clocks, not on the routed slice's views. Nothing on the new
outline is routed yet at the tile level.
