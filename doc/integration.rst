===========================
MLA tile: integration notes
===========================

The MLA KV projection tile (``mla_tile``) runs the multi-head latent
attention KV projection for one HBM3E pseudo-channel of the decode
accelerator, in ASAP7 at 1.2 GHz. Eight hardened slices (``mla_slice``),
each with six SRAMs, sit in two rows around a horizontal spine, and a port
strip runs along the north edge. The weight stream, the activation input
and the latent output enter and leave on the north edge. What the tile
computes is in the specification, and what you see at its ports and
registers is in the interface description. These notes give what you need
to place the tile in the chip, connect it, time it and feed it power.

The tile ships in two revisions, one for each of the router's port plans.

=============  =================================  ==========================================
Revision       North buses, west to east          Port budgets that differ from the base
=============  =================================  ==========================================
base           ``wgt_``, ``act_``, ``lat_``       none
``rev2``       ``wgt_``, ``lat_``, ``act_``       ``wgt_`` inputs 440 ps, ``lat_`` outputs
                                                  450 ps
=============  =================================  ==========================================

The port revision is an ECO on the routed base tile (the specification,
section Port revision). It moves the latent and activation pins and
rebuilds the buffers between those pins and their port registers, and
nothing else. The RTL, the slices and their placement, the clock tree and
the port registers are the base's, bit order is kept, and at most 2,000
top-level cells are added or moved.

Nothing is signed off yet. Every measured figure below names the run
record that it comes from, or says that none holds it, and the section
Open items lists what is still missing.

Views
=====

You build the hand-off views with make. They are never committed.

::

    make views

The target writes one folder for each level under ``build/views/``:
``slice`` for ``mla_slice``, ``tile`` for the base and ``tile_rev2`` for
the port revision. Each folder holds these views.

===============  =====================================================
View             Content
===============  =====================================================
GDS              the layout
LEF              the abstract, with the outline, pins and obstructions
netlist          the final Verilog netlist
Liberty          the timing model, one file each at SS, TT and FF
SPEF             the extracted parasitics, one file for each corner
SDC              the constraints, one file each for ``func`` and ``shift``
pin order        a CSV file with every pin, its edge, layer and place
===============  =====================================================

SS is 0.63 V at 100 C. Timing at every corner uses 5% early and late
derates on cells and nets.

None of the databases behind the views passes sign-off yet. The slice's
best is its sixth pass, which is routed but misses sign-off. The tile has
no routed database on its current outline, and the revision's ECO has not
been routed in its committed form, so neither tile level has views that
you can use yet (see Open items).

Pin order
=========

Tile north edge
---------------

Every north pin is on M5, one pin every 0.96 um (five M5 tracks). Each bus
keeps the router's order, with bit 0 westmost and its scale bits, valid
and ready after its last data bit. The weight bus is centred on the west
third of the edge. The activation and latent buses share one span,
centred on the port register block at x = 479.6 um, and the revision
swaps them within that span so that its latent bus is centred on the
edge. Positions are pin centres measured from the west edge of the
888.14 um die, before each pin moves to its nearest M5 track.

The base has this order.

===================  ====  ================  =====  ===============================================
Bus                  Pins  Pin centres, um   Layer  Order, west to east
===================  ====  ================  =====  ===============================================
weight stream in     266   20.8 to 275.2     M5     ``wgt_data[0]`` to ``[255]``, ``wgt_scale[0]``
                                                    to ``[7]``, ``wgt_valid``, ``wgt_ready``
activation in        74    320.7 to 390.8    M5     ``act_data[0]`` to ``[63]``, ``act_scale[0]``
                                                    to ``[7]``, ``act_valid``, ``act_ready``
latent out           258   391.7 to 638.5    M5     ``lat_data[0]`` to ``[255]``, ``lat_valid``,
                                                    ``lat_ready``
===================  ====  ================  =====  ===============================================

The port revision has this order.

===================  ====  ================  =====  ===============================================
Bus                  Pins  Pin centres, um   Layer  Order, west to east
===================  ====  ================  =====  ===============================================
weight stream in     266   20.8 to 275.2     M5     as in the base
latent out           258   320.7 to 567.4    M5     as in the base
activation in        74    568.4 to 638.5    M5     as in the base
===================  ====  ================  =====  ===============================================

The flow printed the base positions in the run *Outline: a 1.5:1 slice
and a 2:1 tile*. The revision's follow from the same rule in
``flow/tile/pins.tcl`` for the same die, and ``make tile-rev2`` placed
them there in that run. The floorplan and scan check
(``scripts/check_floorplan.py``) holds each revision to its bus order,
bit 0 westmost, the 0.96 um pitch, the two shared spans at most two pin
pitches apart and, in the revision, the latent bus over the middle of the
edge.

Tile west, east and south edges
-------------------------------

These pins are the same in both revisions.

=========  =====  ====  =====  ==================================================================
Port       Edge   Pins  Layer  Order
=========  =====  ====  =====  ==================================================================
``clk``    south  1     M5     at the middle of the edge, x = 444.07 um
``rst_n``  west   1     M4     at the middle of the port strip's height
west       west   123   M4     north to south: ``mclk``, ``mrst_n``, ``reg_req``, ``reg_we``,
                               ``reg_addr[0]`` to ``[11]``, ``reg_wdata[0]`` to ``[31]``,
                               ``reg_ack``, ``reg_rdata[0]`` to ``[31]``, ``scan_en``,
                               ``test_mode``, then ``scan_in[n]`` and ``scan_out[n]`` for chains
                               0 to 7, 16 to 23 and 32 to 35 in rising order
east       east   32    M4     north to south: ``scan_in[n]`` and ``scan_out[n]`` for chains 8 to
                               15 and 24 to 31 in rising order
=========  =====  ====  =====  ==================================================================

The west and east pins are spread evenly over the height of the spine.
``rst_n`` enters beside the port strip rather than the spine, because it
gates the three handshake outputs of the north edge within one clock
period, pin to pin. The scan ports of slices 2, 3, 6 and 7 are on the east
edge, so that no slice chain's wire crosses more than half the tile.

Slice
-----

Every slice pin is on the slice's north edge, the edge that faces the
spine, on M5. The pins are spread evenly over the edge, 2 um clear of each
corner. The groups run from west to east in the order of the table, the
ports of a group in the order of the slice's RTL port list, and the bits
of a port with bit 0 westmost. The interface description's section Slice
ports describes each port. The slice's supply pins
are its M6 straps. In the tile the north row of slices is mirrored (MX),
so that every slice faces the spine.

=========  ====================================================
Group      Ports
=========  ====================================================
``wt_``    weight beat in
``ab_``    activation beat in
``ctl_``   settings, commands, scales and read-back requests
``res_``   results out
scan       ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
``clk``    core clock
``rst_n``  synchronous reset from the top
=========  ====================================================

Clocks
======

==========  ========  ==========================  =============  ====================================
Clock       Port      Period in ``func``          In ``shift``   Domain
==========  ========  ==========================  =============  ====================================
core        ``clk``   0.8333 ns (1.2 GHz)         10 ns          everything but the register bridge's
                                                                 management side
management  ``mclk``  4 ns, asynchronous to       10 ns          the register bridge's management
                      ``clk``                                    side and scan chain 32
==========  ========  ==========================  =============  ====================================

Both clocks take 25 ps of setup and 8 ps of hold uncertainty. The two
clocks need no phase relation. Every path between them is bounded by one
``clk`` period and has no hold check, since the register bridge holds each
word steady until its handshake has come back through a two-stage
synchronizer.

The port budgets count from the mean clock arrival at the tile's port
registers, not from the ``clk`` pin. Your end of each port path must
therefore allow for the tile's insertion delay. The specification's
section Clock tree targets sets the targets below. The measured figures
come from the tile's third pass on the current outline, at its clock tree
stage with placement parasitics (*Tile: third pass, to the tree*), unless
the row names another run.

Insertion delay counts from a ``clk`` pin to the registers behind it. A
slice's registers arrive at its ``clk`` pin's arrival plus its view's
insertion delay. Arrivals are measured from the mean arrival of the top's
``clk`` registers.

==============================  ======================  ==============================================
Figure                          Target                  Measured
==============================  ======================  ==============================================
tile insertion delay, mean      520 ps at SS            799.0 ps at SS, FF not recorded
``clk`` pin to trunk root       about 100 ps, an        not measured
                                estimate within the
                                520 ps
port register arrival           within 41.7 ps at SS    22.8 ps skew at SS, 0 of 600 registers outside,
                                and FF                  FF not recorded
spread of the branch means      25 ps at SS and FF      not recorded on this outline
slice register arrival          within 25 ps            +6.2 to +28.6 ps
slice view insertion delay      none                    220.0 ps at SS, 131.5 ps at FF on the fourth
                                                        pass's views (*Tile: a clock tree by design*),
                                                        sixth pass not recorded
slice port register skew        41.7 ps                 27.6 ps at SS (*Slice: sixth pass*, sign-off)
``mclk`` insertion delay        none                    not measured
clock pin slew at TT            60 ps                   see Open items
==============================  ======================  ==============================================

The tile's insertion delay is over its target, and the slices arrive up
to 28.6 ps from the mean against 25 ps, both at a stage before routing.
Sign-off has not yet timed a clock tree on this outline.

Resets
======

=============  ==========  ======  ========================================  ==================================
Reset          Port        Clock   Synchronizer                              Outputs gated at the port
=============  ==========  ======  ========================================  ==================================
core           ``rst_n``   clk     ``u_sync_core_reset``, and                ``wgt_ready``, ``act_ready``,
                                   ``u_register_bridge.u_sync_core_reset``   ``lat_valid``
                                   on ``mclk`` for the bridge
management     ``mrst_n``  mclk    ``u_sync_manage_reset``                   ``reg_ack``
=============  ==========  ======  ========================================  ==================================

Both resets are asynchronous and active low at the tile, and you may
assert and release them at any time. You may also pulse a reset while its
clock is stopped, and it takes effect at that clock's first edges. Each
synchronizer asserts its reset at once and releases it on the second clock
edge after the pin rises. The logic uses the synchronized reset
synchronously, because the kit's scan flip-flops have no asynchronous
reset. The slices take ``rst_n`` from the top as a registered synchronous
reset, one cycle behind the top.

No port accepts a transfer while its domain is in reset, from the fall of
the reset pin to the second clock edge after it rises. The pin closes the
gated outputs in the cycle that it falls. Inside the tile, each reset pin
reaches its synchronizer and its gated outputs within one period of its
own clock, pin to pin.

A core reset alone ends any job and returns every core register to its
reset value, while the management side keeps running. While the core is
in reset, the register port still acknowledges each access, within the
bound and under the ``clk`` condition that the interface description's
section When requests meet gives. Reads then return 0 and writes are
dropped, except for an access in flight when ``rst_n`` falls, which that
section also covers. A management reset alone abandons the access in
flight and leaves the job running.

In ``shift``, ``test_mode`` is high and bypasses each synchronizer, so the
tester controls reset straight from the pins. The six synchronizer stages
are the only flip-flops outside the scan chains.

Port budgets
============

A budget is the delay outside the tile, in ps, counted from the mean clock
arrival at the port registers. It is the input delay of an input and the
output delay of an output. Every minimum delay is 0 ps, so each port keeps
its hold check. Every input is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 4 fF.

======================================================  ====  ======  ===============  ===============
Ports                                                   Dir   Clock   Base             ``rev2``
======================================================  ====  ======  ===============  ===============
``wgt_data``, ``wgt_scale``, ``wgt_valid``              in    clk     330              440
``wgt_ready``                                           out   clk     375              375
``act_data``, ``act_scale``, ``act_valid``              in    clk     330              330
``act_ready``                                           out   clk     375              375
``lat_data``, ``lat_valid``                             out   clk     375              450
``lat_ready``                                           in    clk     330              330
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``    in    mclk    2,400            2,400
``reg_ack``, ``reg_rdata``                              out   mclk    2,400            2,400
``scan_en``, ``test_mode``                              in    clk     330              330
``scan_in``, chains other than 32                       in    clk     330, setup not   330, setup not
                                                                      timed in func    timed in func
``scan_out``, chains other than 32                      out   clk     375              375
``scan_in[32]``, ``scan_out[32]``                       both  mclk    2,400            2,400
======================================================  ====  ======  ===============  ===============

The north budgets are the specification's limits, in
``signoff/tile.limits.toml`` and ``signoff/tile_rev2.limits.toml``. The
specification leaves the register port's budget open, and the constraints
give the outside 60% of the ``mclk`` period each way. The scan and test
budgets are set in the sign-off configurations. In ``shift`` every port
keeps the same delays against the 10 ns clocks.

Scan
====

The tile has 36 scan chains, all stitched by the flow, with full scan and
``ICGx*`` clock gates whose SE pin is on ``scan_en``. Each chain stays on
one clock. The flip-flops have only a QN output, so a chain inverts at
every flip-flop.

=========  ========================================  ======  ===============================
Chains     Content                                   Clock   Ports
=========  ========================================  ======  ===============================
0 to 31    chain c of slice s is tile chain 4s + c   clk     west edge for slices 0, 1, 4
                                                             and 5, east edge for 2, 3, 6
                                                             and 7
32         the top's ``mclk`` flip-flops             mclk    west edge
33 to 35   the top's ``clk`` flip-flops              clk     west edge
=========  ========================================  ======  ===============================

Each slice chain holds 2,363 flip-flops on the slice's sixth pass
(*Slice: sixth pass*). The lengths of chains 32 to 35 follow the tile's
placement and are not yet recorded for the current outline.
``make check-scan-shift-tile`` traces every chain and shifts a pattern
through it.

To shift, hold ``scan_en`` and ``test_mode`` high and run ``clk`` and
``mclk`` at 10 ns. In ``func`` hold both low. Each slice chain leaves the
tile through an AND with ``scan_en``, so its ``scan_out`` is a constant 0
in ``func``.

Setup exception on the scan inputs
----------------------------------

In ``func`` the setup check from every ``scan_in`` port is cut
(``constraints/tile_func.sdc``), and its hold check stays. Each scan input
reaches only the SI pins of scan flip-flops, directly or through a slice's
``scan_in``, and with ``scan_en`` at 0 no register takes it in. The slices'
timing views carry the scan input arcs of ``shift`` as well, so without
the exception ``func`` would time paths that carry no data. These gave the
third pass's worst setup after the clock tree, -305.5 ps at
``u_slice_5/scan_in[0]`` (*Tile: third pass, to the tree*).

The floorplan and scan check proves the fan-out at both levels, in its
item ``scan/inputs``. The item follows each scan input through buffers and
inverters, and fails when it reaches any pin or port other than an SI pin
or a slice's scan input. ``make check-floorplan-cases`` holds a bad input
for it (a scan input into a data pin). No run record yet reports the item
on a placed tile.

Outline and layers
==================

==============================  ========================  ================================
Figure                          Slice                     Tile
==============================  ========================  ================================
outline                         212.544 x 140.400 um      888.14 x 444.15 um
aspect ratio                    1.51:1                    2.00:1, long side north
die area goal                   30,500 um2 at most        402,000 um2 at most
channels between slices                                   11.904 um, no cells
signal routing layers           M2 to M6                  M2 to M7
supply                          pins on M6 straps         M8 and M9 mesh, pins on M9
==============================  ========================  ================================

The slice outline is frozen in the flow. The tile outline and channel come
from the run *Outline: a 1.5:1 slice and a 2:1 tile*, whose floorplan
gave a spine of 130.95 um and a port strip of 30.24 um. The third pass
then lifted the slices and the spine by one row, taken from the strip, to
clear the global router's gcell rows (*Tile: third pass, to the tree*).
Signals that cross the north row of slices use M7, which the slices leave
free.

Power grid and bumps
====================

The tile's grid carries the supply from the bumps down to the slices' M6
supply pins and to the rails of the top's cells. Its layers, strap widths
and pitches are in the specification's section Power grid and IR drop. Its
supply pins are the M9 straps, 1.8 um wide, with a VDD and VSS pair every
6 um.

The grid was sized for this bump array, which is an assumption of
integration, and sign-off's ir check is fed where its bumps land. If your
array differs, the feed points and every IR figure below must be made
again for it.

=========================  ====================================================
Bump array                 Assumed
=========================  ====================================================
bump pitch                 45 um in both directions
pad                        25 um square
type                       micro-bumps, every one over the tile a supply bump
rails                      VDD and VSS alternate along rows and columns
origin                     first bump half a pitch in from the tile's south-west
                           corner
bumps that feed the tile   those whose whole pad lies on the tile
=========================  ====================================================

At the 6 um mesh pitch every pad lies over at least four M9 straps and four
M8 crossings of its own rail. Sign-off therefore feeds each rail at every
M8 to M9 via array of that rail under each of its pads, not at one point
for each bump. ``flow/tile/bumps.tcl`` writes these feed points into
``signoff/tile_bumps.toml`` from the floorplan's grid, and the committed
file holds 1,520 points for each rail on the 2:1 outline. After a change
to the grid, the outline or the bump array (``TILE_BUMP_PITCH``,
``TILE_BUMP_PAD``), write the file again and compare it with the
floorplan::

    make tile-bumps
    make check-tile-bumps

No run record yet shows ``make check-tile-bumps`` on the floorplan with the
lifted slices. The resistance of the bumps and the package is left to the
chip's analysis.

IR drop
=======

Static IR drop is at most 3% of the supply on each rail. The drops of the
slice and the tile add, so the limit is shared between the levels, and the
tile's share is taken at the slices' M6 supply pins, where the two levels
meet. Every figure here is an estimate (see Estimates).

=========================================  =====  ==========================  ===================================
Drop                                       Limit  Measured, VDD and VSS       Run
=========================================  =====  ==========================  ===================================
inside a slice, from its M6 supply pins    1%     0.60% and 0.61%             *Slice: sixth pass*, sign-off
tile, at the slices' M6 supply pins        2%     1.61% and 1.59%             *Tile: IR drop at the supply pins*
tile, at the top's own cells               2%     0.97% and 1.03%             the same
slice and tile summed at the supply pins   3%     2.13% and 2.06%             the same, with the fourth pass's
                                                                              slice at 0.53% and 0.47%
sign-off's figure at the slice nodes       2%     3.44% and 3.38%             *Whole sign-off of both levels,
                                                                              first pass*, older grid
=========================================  =====  ==========================  ===================================

The three rows of the tile's share come from a replay of sign-off's own
solver on the current grid over the second routed pass, on the older
812 x 406 um outline, not from sign-off itself. ``scripts/ir_share.py`` judges the shares
(``make check-ir-share``). It reads the tile's voltage and current maps
from sign-off's ir check and takes the drop where the tile's V6 arrays
land on the slices' M6 pins. It has not run on the current outline or on
the slice's sixth pass.

Sign-off's own ir check cannot give the tile's share. Its solver draws
each slice's whole current at one node in the middle of the slice's M6 pin
strips, so its figure holds the slice's own current running along its
pins, which the slice's 1% already counts. That figure will stay over 2%
(2.53% and 2.49% in the replay on the current grid), and
``signoff/pending`` keeps it as the ``tool:`` row ``tile:ir``, with the IR
share script standing in for it.

Estimates
=========

The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have a typical
Liberty view only and carry no power. Every corner reads the typical view,
with 10% early and late derates on the SRAMs' own delays, and sign-off
takes 8 mW for each 256x128 and 5 mW for each 256x64 SRAM at full rate.
These figures rest on that model and are estimates:

* power, 89.39 mW for a slice at typical (*Slice: sixth pass*) and 747 mW
  for the tile with its slices (*Whole sign-off of both levels, first
  pass*),
* every IR drop figure above,
* the timing of the SRAM arcs at SS and FF, inside the slice and in the
  slice's Liberty views wherever a path runs through an SRAM.

Open items
==========

``signoff/pending`` is the authority on what is not met. The table below
copies its rows and the README's open list at the time of writing, with
each figure and its run. Slack is in ps, setup at SS in ``func`` and hold
at FF unless a row says otherwise.

=====================  ==================================================  ===================================
Item                   Figure                                              Run
=====================  ==================================================  ===================================
``slice:slack``        setup -58.5 on 60 endpoints of the sum of squares,  *Slice: sixth pass*
                       hold -5.6 on 19 scan hops
``slice:electrical``   72 pins over the 0.32 ns slew limit at SS, worst    *Slice: sixth pass*
                       0.365 ns
``slice:clocks``       clock pin slew 82.7 ps at TT on 11 pins, against    *Slice: sixth pass*
                       60 ps
``slice:record``       ``runs/signoff.csv`` waits for the first whole run  none yet
                       that passes
``tile:slack``         setup -134.6 on 80 endpoints of the reduction's     *Tile: fourth pass, routed on the
                       operand select, hold -42.6 on 1,041 endpoints       2:1 outline*, sign-off
``tile:clocks``        port register skew 158.6 ps at SS (207 of 605       *Whole sign-off of both levels,
                       registers outside 41.7 ps), clock pin slew 99.2 ps  first pass*, second routed pass
                       at TT on 58 pins of the register bridge
``tile:electrical``    44 pins over the slew limit at SS, worst 0.443 ns   *Tile: fourth pass, routed on the
                                                                           2:1 outline*
``tile:ir``            ``tool:`` row, sign-off's figure at the slice       the same, and *Tile: IR drop at
                       nodes (see IR drop)                                 the supply pins*
``tile:levels``        the slice's whole run ends FAIL                     *Slice: sixth pass*
``tile:record``        as ``slice:record``                                 none yet
slice repair stage     repairs setup, hold, slew and clock slew before     *Slice: repair stage on the sixth
                       routing, its route has not finished                 pass*
tile, 2:1 outline      routed in the fourth pass, 0 global route           *Tile: fourth pass, routed on the
                       overflow, judged whole, no repair after routing     2:1 outline*
tile insertion delay   over its target (see Clocks)                        *Tile: third pass, to the tree*
tile repair stage      on the second routed pass, setup to -98.2 and hold  README's open list, no run record
                       to +4.0 before routing, detailed route stopped
flat timing            setup -586.8 flat, against ``tile:slack`` through   *Whole sign-off of both levels,
                       the views, not run on the 2:1 outline               first pass*
rev2 ECO               ran on the second routed pass only, corrected       *Tile: port revision ECO, trial*
                       stage not routed, 7 router shorts in the earlier
                       routed trial, latent out -102.0 there, no sign-off
                       check on any result
rev2 at placement      latent out -113.1 as placed on the 2:1 outline      *Outline: a 1.5:1 slice and a 2:1
                                                                           tile*
rev2 ECO script        repeats procedures of ``flow/common/eco.tcl``, to   README's open list
                       be brought onto them
hand-off views         not built from any routed tile on the 2:1 outline   none yet
tile mutants           four survive, each equivalent or unable to show at  *Bench mutants and coverage,
                       a port, and the bar of 26 of 30 is met              status*
latent port rate       at most one beat every two cycles                   *Tile: RTL changes for placement
                                                                           timing*
=====================  ==================================================  ===================================
