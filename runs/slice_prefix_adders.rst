===============================
Slice: prefix trees for carries
===============================

What was run
============

The slice flow through placement (``make slice-detail-place``, 8 threads
and 4 threads) on the RTL of commit b7f098d, whose slice logic is that of
e247475, twice. The runs differ in one synthesis step. Timing is at SS
with the 5% derates, 25 ps of setup uncertainty and ideal clocks.

Cause
=====

At e247475 the slice placed 55.3 ps short, and the worst paths ran through
the FP32 accumulators' near path:

::

    place: setup WNS -55.3 ps, TNS -6481.8 ps at SS
    Startpoint: u_mac_array.operand[26]_reg
    Endpoint: u_mac_array.g_accumulate[0].u_adder.near_sign_q_reg
                             841.0   data arrival time
                             -55.3   slack (VIOLATED)

The path leaves the operand register, finds the hidden bit through an
OR of the exponent, and then passes 19 cells of AO221, AO33 and MAJ in
a chain. That chain is the 25-bit subtract of the near path. Yosys maps
every adder's carries with a Brent-Kung tree, and ABC, which sees no wire,
took the rippled form as fast enough for its 680 ps target. The sum of
squares' scale multiply, the dot products' adders and the square were
short by 42 to 53 ps for the same reason.

Fix
===

Synthesis now maps the carry logic with the Kogge-Stone tree that Yosys
ships (``techmap -map +/choices/kogge-stone.v`` ahead of the generic
map in ``flow/slice/synth.tcl``). ABC then starts from a tree of
logarithmic depth.

==================================  ===============  ===============
Figure                              Brent-Kung       Kogge-Stone
==================================  ===============  ===============
cells after synthesis               63,186           64,899
flops after synthesis               9,439            9,438
SLVT after synthesis                11.2%            13.1%
cell area after synthesis, um2      8,323.8          8,532.3
WNS after placement                 -55.3 ps         +1.3 ps
TNS after placement                 -6,481.8 ps      0
cells after placement               69,836           68,556
SLVT after placement                10.3%            9.6%
cell area after placement, um2      9,600.4          9,576.9
utilization (cells, taps, SRAMs)    58.4%            57.6%
==================================  ===============  ===============

Repair now has nothing to win back, so the placed design is smaller
although synthesis gave 2.5% more area.

What was not checked
====================

The netlist has one flop fewer than before, and which flop synthesis
dropped was not found. Sign-off's equivalence check on the final netlist
is the check that covers the change. The top's synthesis still uses the
Brent-Kung map.
