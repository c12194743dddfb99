===============================
Slice: scan enable distribution
===============================

What was run
============

The slice's placement stage on the full RTL, after every flop had been
swapped for its ``SDFHx*`` twin with SE on ``scan_en``, first as the flow
stood then: global placement for wirelength, ``buffer_ports``,
``repair_design`` and detailed placement, then timing at SS with ideal
clocks.

Cause
=====

``scan_en`` drives the SE pin of every flop, 10,185 of them in that run.
``repair_design`` buffers such a net along its Steiner tree, which for
loads spread over the whole slice is one long wire, so it strung 20
buffers in series:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_weight_buffer.weight_word[4]_reg
                   333.3  333.3 v input external delay
       22   29.3   53.6  389.6 v input214/Y (BUFx12_ASAP7_75t_R)
       65   81.5   64.9  454.6 v wire2312/Y (BUFx24_ASAP7_75t_R)
       61   77.7  108.6  563.2 v load_slew2286/Y (BUFx24_ASAP7_75t_R)
       ...
       73   86.2  121.2 1982.5 v load_slew2243/Y (BUFx24_ASAP7_75t_R)
                   23.9 2006.4 v u_weight_buffer.weight_word[4]_reg/SE (SDFHx1_ASAP7_75t_L)
                        -1262.8   slack (VIOLATED)

The 1,000 worst endpoints were all SE pins, which hid every other path,
and ``repair_design`` alone took 433 s on this one net.

Fix
===

Global placement now drives ``scan_en`` through a tree of buffers
(``build_fanout_tree`` in ``flow/common/scan.tcl``) before it places: at
most 24 loads a buffer, grouped in name order so that the bits of a
register share a buffer, and the placer pulls each buffer to its group.
That gives three levels of buffers (396 and then 17 in the latest run)
below the port buffer. The flow's constraints are unchanged: ``scan_en``
keeps the same 40% budget as every other input.

=================================  ====================  ====================
Figure                             Before                After
=================================  ====================  ====================
buffer levels on scan_en           20 in series          3 in a tree
``repair_design`` run time         433 s                 39 s (whole stage)
worst setup slack                  -1262.8 ps (scan_en)  -438.0 ps (reg to reg)
worst slack from scan_en           -1262.8 ps            +25.9 ps
=================================  ====================  ====================

The two columns come from the RTL an hour apart, so only the scan_en
figures compare directly. The last figure is from the placement of commit
bbb1a22 (``reports/3_2_scan_enable.rpt``).

What was not checked
====================

The tree is timed in the flow's mode only, with ideal clocks. Hold on the
SE pins and the scan shift itself wait for the clock tree and the stitched
chains.
