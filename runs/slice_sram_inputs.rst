====================================
Slice: setup into the SRAM inputs
====================================

What was run
============

The slice flow from synthesis through global route, with 4 threads, in a
build folder of its own (``make slice-global-route`` with ``SLICE_BUILD``
set), on commit 5ec41c5 with the changes below and with the packed array
declarations of the normalizer and the sum of squares that were in the
working tree. Run 1 had the RTL change and one clock buffer for each SRAM.
Run 2 read run 1's stitched placement and ran the clock tree and global
route stages again with the pair of buffers that the stage now builds. The
second pass (``slice_second_pass``) is the reference. Neither run was
routed or judged by sign-off, and every SRAM figure rests on the macros'
typical-only model and is an estimate.

Cause
=====

The SRAM's Liberty model asks 50 ps of setup and 50 ps of hold on
``wd_in``, ``addr_in``, ``we_in`` and ``ce_in`` at every corner. Each SRAM's
clock pin sits at the south end of its pin edge, 1.5 um from the die's
edge, and the clock tree stage hung it on the nearest branch by a plain
wire. On the second pass's tree database, with placement parasitics, that
wire took 54 to 112 ps at SS and 51 to 108 ps at FF, with a slew of up to
255 ps at the pin:

::

    clkbuf_4_4_0_clk_regs/Y            187.4 ps at FF
    u_weight_buffer.u_sram_b0.u_macro/clk   291.0 ps at FF, slew 234.5 ps

The SRAMs were therefore clocked after their registers, not ahead of them,
by up to 76 ps at FF. Hold at their inputs was -110.0 ps before repair
(``u_sram_a0/wd_in[11]``). After repair the worst SRAM input hold was
+9.7 ps at FF and +125.3 ps at SS, so the fast corner set the repair. The
tree stage put 1,215 hold
buffers between SRAM pins and the nearest logic cell, and global route,
whose wires read the clocks later still (-43.4 ps at ``u_sram_a0/wd_in[17]``
before its repair), brought them to 1,490.

Two facts then turned hold buffers into setup misses. A ``BUFx2`` that buys
11 to 16 ps at FF costs 25 to 55 ps at SS, so a chain sized for FF hold was
about 330 ps at SS. A0 and B0, and A1 and B1, share their data nets, so the
chain sized for the later SRAM of a pair delayed the earlier one too. After
extraction, B0 was clocked at 334 ps against 380 ps at the register that
launched its worst path, and that path through the 256-bit data select and
nine hold buffers missed by 83.2 ps. The select flag itself drove all 256
select inputs through two buffers, 374 ps from its QN to the multiplexer
output at SS.

Fix
===

The clock tree stage gives each SRAM two ``BUFx12`` buffers,
``clkbuf_sram_N`` beside the clock pin and ``clkbuf_sram_branch_N`` beside
the driver of the branch. The first keeps the long wire off the pin, the
second keeps its load off the register tree. The stage then tries the
nearest branch at each depth of the SRAM's own clock tree, deepest first,
and stops at the first one that leaves ``SLICE_HOLD_SRAM_MARGIN_PS`` (30 ps)
of hold slack at every input of that SRAM before repair. The margin covers
the repair's own 10 ps and the difference between the placement estimate
and the global route's wires. Both stages print the setup and hold slack of
each SRAM's inputs.

In ``slice_weight_buffer`` the scale write flag has eight copies, one for
each group of 32 data bits, with ``(* keep *)`` on each copy's
``always_ff``. The attribute on the variable did not stop Yosys from
merging the copies. The assertion ``scale_select_copy`` states that each
copy equals ``scale_write``, and the write timing is unchanged.

The write data was not registered beside the macros, because that adds a
cycle to every write. The weight distributor holds a write that would meet
a read of the same buffer in the slice, one and two cycles ahead, and it is
timed to the present write cycle, so a later write could meet a read.

Results
=======

Func rows hold ``scan_en`` low. Hold buffers are the cells named ``hold*``
in the saved database, and those on SRAM inputs stand between an SRAM pin
and the nearest logic cell. Clock arrivals are from
``scripts/clock_report.py`` on the tree stage's reports.

==============================================  ==============  ==============  ==============
Figure                                          Second pass     Run 1           Run 2
==============================================  ==============  ==============  ==============
setup WNS after the tree, func, SS              -36.4 ps        -25.0 ps        -9.6 ps
setup TNS after the tree, func                  -1,797.3 ps     -956.0 ps       -189.3 ps
hold WNS after the tree, FF                     +6.5 ps         +7.1 ps         +7.1 ps (func)
hold buffers after the tree                     8,231           8,400           6,639
hold buffers on SRAM inputs after the tree      1,215           123             0
SRAM clocks from the register mean, FF          +17 to +76 ps   -40 to +31 ps   -41 to -14 ps
setup WNS at global route, func, SS             -68.7 ps        -37.1 ps        -10.1 ps
setup TNS at global route, func                 -1,411.6 ps     -965.2 ps       -161.8 ps
hold WNS at global route, FF                    +2.9 ps         -2.2 ps         +0.3 ps
hold buffers at global route                    11,395          10,439          7,931
hold buffers on SRAM inputs at global route     1,490           443             0
worst SRAM input setup at global route, SS      not printed     -2.7 ps         +30.1 ps
worst SRAM input hold at global route           not printed     -2.2 ps         +15.0 ps
global route overflow                           0               0               0
==============================================  ==============  ==============  ==============

Run 1 fixed the hold buffers but slowed the register tree. Its buffers hung
the long wires on branches near the root, and with them the register clocks
at SS reached 440.8 ps where they reached 401.9 ps with the buffers taken
off, so the port register skew at SS read 116.4 ps after the tree. Run 2's
branch buffers brought it to 79.6 ps.

::

    cts: u_weight_buffer.u_sram_a1.u_macro on clknet_1_0_0_clk_regs, inputs, setup 127.7 ps, hold 37.7 ps
    cts: u_weight_buffer.u_sram_b0.u_macro on clknet_0_clk_regs, inputs, setup 94.0 ps, hold 34.4 ps
    cts: u_result.u_latent_store.u_sram_0.u_macro on clk_regs, inputs, setup -148.9 ps, hold 35.7 ps
    grt: after repair, u_weight_buffer.u_sram_a0.u_macro inputs, setup 40.1 ps, hold 43.2 ps
    grt: setup WNS -10.1 ps, hold WNS 0.3 ps over both corners in func

What failed or went unchecked
=============================

* Neither run was routed, extracted or judged by sign-off, so the -83.2 ps
  of the second pass has no routed counterpart yet.
* The search reads hold alone. The latent store's inputs were already 11
  and 22 ps short of setup on the deepest branch, and the search took
  ``u_sram_0`` to the root of the register tree at -148.9 ps before repair.
  Setup repair recovered it to +16.7 ps after the tree and +30.1 ps at
  global route, but the stage relies on that.
* After the tree in run 2, hold with ``scan_en`` free was -22.1 ps at FF and
  -33.2 ps at SS, from the ``scan_en`` port to SE pins (``RSZ-0064``). Global
  route repaired it to +0.3 ps. Sign-off holds ``scan_en`` in both modes and
  does not time these paths.
* The port register sets in the clock reports differ between the second
  pass (1,623 registers) and these runs (2,443), so their skew figures do
  not compare directly, and the cause was not found.
* Clock pin slew at the SRAMs behind the new buffers was not measured.
