=========================
Tile: scan shift in gates
=========================

The tile has 36 scan chains. Chains 0 to 31 each run through one chain of
one slice (tile chain 4s + c is chain c of ``u_slice_s``), chain 32 holds
the top's ``mclk`` flops and chains 33 to 35 the top's ``clk`` flops.
``make check-scan-shift-tile`` traces every chain through the top's and
the slice's netlists, compares the lengths with the flow's records, and
then shifts a random pattern through every chain at once.

What was run
============

You can repeat the run on copies of these inputs.

==========================  ===========================================  ================
Input                       Source                                       Chain lengths
==========================  ===========================================  ================
top netlist                 ``2_place.v`` of the tile's base placement   86, 4,770, 4,771, 4,771
top chain records           that placement's log (``tile scan:`` lines)  same
slice netlist               ``3_3_scan.v`` of the slice's second pass    2,361 (three), 2,362
slice chain records         ``reports/scan_chains.txt`` of that pass     same
==========================  ===========================================  ================

The trace found all 36 chains with the recorded lengths and inversions and
no findings. All 14,398 scan flops of the top and 9,445 of the slice lie on
one chain each, and the six flops without scan are the reset synchronizers
that ``--unscanned`` allows. The SE pin of every scan flop and of every
clock gate (60 in the slice, 56 in the top) reaches ``scan_en`` through
buffers alone, so every gate is open while you shift.

Results
=======

Verilator shifted every chain short, in both fills of unknown state, with
the same figures in each. The figures repeat in all eight slices.

=================  =======  ==========  ===========  ===============  ==========
Chains             Clock    Traced      Seen         First bad cycle  Sense
=================  =======  ==========  ===========  ===============  ==========
4s + 0             clk      2,361       2,356        2,361 to 2,365   as traced
4s + 1             clk      2,361       2,360        2,361 to 2,363   as traced
4s + 2             clk      2,361       2,347        2,361 to 2,365   as traced
4s + 3             clk      2,362       2,357        2,362 to 2,366   as traced
32                 mclk     86          82           91               as traced
33                 clk      4,770       4,764        4,770            as traced
34                 clk      4,771       4,656        4,771            as traced
35                 clk      4,771       4,676        4,771            as traced
=================  =======  ==========  ===========  ===============  ==========

Cause
=====

The simulation was at fault, not the netlist. Verilator 5.046 turns the
kit's edge primitive ``altos_dff``, which holds the state of every ASAP7
flop, into a clocked process with a blocking assignment. Where its
scheduler runs one flop's update before the next flop samples SI, that next
flop takes the new bit on the same edge and the chain loses a cycle. Which
flops race depends on how the scheduler breaks the loops of the functional
logic, so the loss is fixed for a netlist and differs from chain to chain.

Four facts point away from the netlist. The pattern comes back in the
traced sense even where an odd number of cycles is lost (chains 0, 1, 3,
34 and 35), so each bit still passed every inverting flop, some of them in
the same cycle; a wire around flops would flip the sense. Chain 32 loses 4
although all its flops sit on the ``mclk`` port net without buffers and
each QN drives the next SI directly. The results do not change with the
fill of unknown state. Icarus shifts the same slice netlist at the exact
lengths.

Fix
===

``scripts/scan_shift.py`` now gives Verilator a flop of its own. Each
``altos_dff`` instance in its copy of the cell models becomes
``altos_dff_nba``, which updates on the rising edge with a nonblocking
assignment, so every SI is read before any QN moves. Icarus keeps the
kit's primitives unchanged.

The slice's chains alone, built the same way both times (Verilator, one
build job, unknowns at 0), show the cause and the fix.

====================================  ==============================  ==============
Slice chains 0 to 3, Verilator        Before                          After
====================================  ==============================  ==============
cycles seen                           2,356, 2,360, 2,347, 2,357      exact
result                                FAIL 4 of 4                     pass 4 of 4
build time                            582 s                           311 s
simulation time                       68 s                            5 s
peak memory                           3.6 GB                          1.6 GB
====================================  ==============================  ==============

Icarus, with the kit's own models, passed the same four chains at 2,361,
2,361, 2,361 and 2,362 cycles in 1,372 s. ``make check-sim-bad-inputs``
still passes with the fix: the tile's bad case fails on chain 5 (stuck at
0) and chain 34 (inverted) alone, and its good case passes.

Whole tile with the fix
=======================

``make check-scan-shift-tile`` then ran on the tile's placed netlist of
commit ed1e26e (``build/tile/base/2_place.v``) and the slice's third-pass
final netlist, with the fixed models and 2 threads. It passed in 699 s:

::

    tile_scan_shift: 36 chains traced over 8 slices with 0 findings
    scan_shift: chain 35 (clk, 4771 flops, inverted) with unknowns at 1: pass, 4835 bits back after 4771 cycles
    tile_scan_shift: PASS (699 s)

All 36 chains returned every bit at their traced lengths, with unknowns
at 0 and at 1, 72 chain runs in all.

What was not checked
====================

The tile's final netlist does not exist yet, so the shift ran on the
placed netlist, before the clock tree and hold buffers. The tile in Icarus
would take hours (the slice alone took 23 minutes), and the script cannot
shift a subset of the tile's chains. The tile case under ``tests/cases``
has no ungated flop that feeds a flop behind a clock gate and no
functional loop, so it did not show this fault and does not guard the
fix. The asynchronous flop primitives (``altos_dff_r``, ``altos_dff_s``,
``altos_dff_sr_*``) and the latches keep their blocking form in
Verilator; they are off the chains.
