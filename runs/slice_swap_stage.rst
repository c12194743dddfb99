=====================================
Slice: threshold voltage swap stage
=====================================

What was run
============

The slice was built again from an empty ``build/`` with the flow of
b732deb through the repair stage and its route, on the RTL of e42526a.
Its placement reproduced the sixth pass's figures (setup WNS -20.4 ps at
SS). The repair stage and its route are those of ``slice_repair_stage``,
with covered wire ends counted instead of rerouted. Its route went 2,540,
424, 1 and 0 violations in four iterations, in 40 minutes on 8 threads.

A threshold voltage swap on sign-off's parasitics of the repaired slice
then mends the last misses (``make slice-swap``). This record gives its
causes, two runs of it, a hold buffer stage that was tried between them
and removed, and the whole sign-off of the result.

.. image:: slice_swapped.png
   :alt: routed slice after the swap, the SRAMs at the south-west and south-east, M5 and M6 wires over the cells

The picture is of the first swap. The second changes no wire, so it looks
the same.

Causes and fixes
================

The second repair round, which was to mend the last misses on sign-off's
parasitics, stops with a crash in OpenROAD's resizer
(``slice_repair_stage``). The misses after the route were small: setup
-25.4 ps at SS and hold -17.7 ps at FF, on sign-off's parasitics. The
kit's three flavors of a cell share one footprint and one set of pin
shapes, and differ only in the implant layers (the LEF views differ in
their ``LVTN``/``SLVTN`` layers only). A swap therefore keeps every wire
and via, and needs neither the resizer nor the router.

The swap stage (``flow/slice/vt_swap.tcl``) reads the repaired slice with
sign-off's SPEF of each corner. It makes the driver of each net over the
slew limit SLVT, then each cell of each setup path below 5 ps at SS in
func. For hold it moves each data cell of a path below 5 ps one flavor
slower, and then the clock cells of such paths, undoing any move that
takes setup below its floor or, for a clock cell, does not raise the
worst hold slack. It takes the fill out, and the final stage fills again
with the neighbours' implant.

The first run left hold at -6.2 ps at FF on one scan hop, and sign-off
read 15 pins at 0.3217 ns at FF against the 0.32 ns limit, on one net of
84 loads. Two causes were found in the stage:

* It matched instance names against the endpoint with Tcl's
  ``string match``, which reads the brackets of a name such as
  ``group[15]_reg`` as a pattern. The capture register was then taken for
  the capture clock's driver, so the clock round never moved the capture
  clock, and the hold round slowed capture registers. Names are now
  compared literally. The setup round takes the capture register on
  purpose, since a faster one has a shorter setup time, and the clock
  round tries every clock cell that only one side's clock path passes,
  nearest the register first.
* The setup round had given the net's loads faster flavors, whose inputs
  are larger (``AO21x1`` at FF: up to 0.62 fF in RVT and 0.65 fF in LVT), and
  its driver was already a ``BUFx16f`` of the fastest flavor. A new round
  moves the loads of each net over its slew limit one flavor slower,
  under the same setup guard.

Between the two runs, a hold stage put a ``BUFx2`` before the missing
endpoint, split the slow net with a copy of its driver, and routed the
touched nets with the repair stage's route. That route stalled at 254 and
213 M1 and M2 spacing violations over three iterations, on two tries, and
its markers were never located. Its global route had changed the guides
of 4 nets only, so stale guides were not the cause. The stage was
removed; it stands in the tree at 7d4bc68.

Results
=======

The second swap run, on sign-off's parasitics of the repaired slice:

::

    eco: before, SS func, setup WNS -25.4 ps, hold WNS 13.7 ps
    eco: before, FF func, setup WNS 234.4 ps, hold WNS -17.7 ps
    eco: before, 16 slew and capacitance violations
    vt swap: setup round 1, 64 paths below 5.0 ps, worst -25.3 ps, 206 cells made faster
    vt swap: hold round 1, 7 paths below 5.0 ps, 5 cells made slower, 1 moves undone
    vt swap: clock round 1, 2 paths below 5.0 ps, 8 clock cells moved, 16 moves undone
    vt swap: load round 1, 15 pins on 1 nets over their limit, 36 loads made slower, 6 moves undone
    eco: swapped, SS func, setup WNS 2.6 ps, hold WNS 13.7 ps
    eco: swapped, FF func, setup WNS 240.6 ps, hold WNS 6.0 ps
    eco: swapped, 0 slew and capacitance violations
    vt swap: 320 cells swapped, SLVT share 14.9%

The clock round moved the capture side of the hop faster (the leaf
``eco_clock_split_1``, the two buffers below the pack's clock gate, the
gate itself and ``clkbuf_leaf_14_clk``) and the launch side slower (two
buffers below the block sum bank's gate).

The whole sign-off runs of the two swaps:

==================  ===================================  ===================================
Check               First swap                           Second swap
==================  ===================================  ===================================
setup, SS, func     +1.2 ps                              +2.6 ps
hold, FF            -6.2 ps, 1 endpoint                  +6.0 ps
slew, 0.32 ns       15 pins at 0.3217 ns at FF           pass
clocks              pass                                 pass
DRC, LVS, routing   pass                                 pass
SLVT share          14.9% of 80,901 cells                14.9% of 80,901 cells
verdict             FAIL                                 SIGNOFF PASS
==================  ===================================  ===================================

The second swap's whole run (final and GDS of c5bb66c's flow) was
recorded with ``--record``, which wrote ``runs/signoff.csv``:

::

    PASS  slack        36 of 36 items passed, 601 s
    PASS  clocks       10 of 10 items passed, 1190 s
    PASS  drc          3 of 3 items passed, 2110 s
    PASS  mutants      2 of 2 items passed, 2302 s
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +2.6 ps at SS and hold +6.0 ps at FF, in func and in
shift; worst slew 0.3179 ns at FF; clock pin slew 54.9 ps at TT; port
register skew 35.5 ps at SS against 41.7 ps; IR drop 0.60% on VDD and
0.61% on VSS (estimates on the SRAMs' typical-only model); DRC with no
judged marker; mutants 28 of 30 and 19 of 20 in control logic; gatesim 24
of 24; line and branch coverage 99.4% and 98.8%. A run before it on the
same database failed only because the pending list still held the slice's
rows for slack, slew and the record.

The project's own checks on the final database and netlist, as ``make
signoff`` runs them: the floorplan and scan check passed 53 items with
none skipped (4 chains of 2,363 flops, 9,452 of 9,452 scan flops on a
chain), and the SLVT share is 14.9% (12,088 of 80,901 cells).
The scan shift simulation of the final netlist passed on all four chains
(2,427 bits back after 2,363 cycles on each, 784 s).

What failed or was not checked
==============================

* The hold buffer stage's route did not converge, and the cause of its
  violations is not known.
* The second repair round (``make slice-eco2``) stays in the tree. Its
  source and parasitics rules serve the swap stage, and its repair still
  stops with the resizer's crash.
* The swap's clock moves change the slice's insertion delay at some
  registers. The tile reads the new views only from its own swap stage on,
  so its tree and repair were balanced to views of earlier slice stages.
