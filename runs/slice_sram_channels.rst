=======================================
Slice: cells in the SRAM pin channels
=======================================

What was run
============

The slice floorplan and a global placement for wirelength
(``global_place.tcl`` as CI runs it), in two versions of the channels
between the pin sides of each SRAM pair:

* rows cut across the whole 12 um channel, by a halo of 6 um on each
  macro's pin side, as the flow first had it;
* a hard keep-out of 2.16 um beside each pin column, rows in the rest of
  the channel and a soft placement blockage over it, as the flow has it
  now.

Both were run on the RTL of commit 3b74030, followed by detailed
placement alone to see how far the legalizer moves cells.

Cause
=====

The SRAM pins (rd_out, wd_in, address and controls) fill the whole 84 um
height of each channel, so the logic that connects to them is drawn into
it, and a channel has no lower-density area nearby that the placer can
spread that logic into. In the first version of the flow, tried on a trial
netlist while the slice RTL was still a port shell, global placement
stalled at an overflow of 0.128 and stopped:

::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
    resulting in an invalid step length (Inf or NaN).

On the full RTL the first version converges, but leaves the logic in the
channels for the legalizer, which moves it out to the channels' mouths,
where the 400 or so nets of each weight-buffer pair leave them.

Fix
===

The floorplan keeps rows in each channel, cuts them only beside the pins
(``SLICE_PIN_KEEPOUT``) and puts a soft blockage over the rest, so that
global placement stays out and repair can still put a buffer there.

=============================================  =============  =============
Figure                                         Rows cut       Soft blockage
=============================================  =============  =============
cells in the channels after global placement   2,822          448
legalizer's total displacement                 12,344 um      12,664 um
legalizer's largest move                       11.2 um        6.4 um
utilization at the floorplan                   53.9%          53.9%
=============================================  =============  =============

What was not checked
====================

Routing congestion at the channels' mouths, which is what the blockage is
for, was not measured: neither version has been routed yet.
