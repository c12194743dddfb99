=========================================
Slice: repair stage on the routed slice
=========================================

What was run
============

``make slice-gds SLICE_BUILD=<own folder> SLICE_THREADS=3
SLICE_FINAL_SOURCE=6_1_eco.odb`` on the third pass's routed database
(``slice_third_pass``), with ``flow/slice/eco.tcl`` and the eco lines of
``flow/slice.mk`` as they now stand. Two runs of the stage went through
make. The first stopped in detailed routing at ``DRT-0218``, and the
second was stopped 40% into the router's second iteration, because its
memory had reached 22.2 GB. Final, GDS and sign-off were not reached, so
sign-off has not judged an ECO database. A third session ran the stage's
earlier form directly on one thread, to see what the router does with a
routed database.

Cause
=====

The old stage extracted its own parasitics from ``5_2_route.odb`` and read
setup at +48.0 ps where sign-off read -47.0 ps. Its net names were not
sign-off's either, because the final stage renames nets. A likely cause of
the gap is that the extraction was never read back into the timer, but
this was not confirmed.

Its detailed route grew to 2.1 million violations. The one-thread session
shows why. In a session that reads a routed database, the router takes
every net's guides, not only those of the repaired nets. Track assignment
handled 345,699 vertical and 246,911 horizontal wires, against 344,832 and
246,411 in the slice's first route, and the first iteration then routes
the whole design again. On this slice that costs about 3.4 hours of CPU
for the first iteration alone, and pin access took 39 minutes on one
thread.

Fix
===

The stage now reads the routed slice as sign-off reads it. Make runs the
final stage on ``5_2_route.odb`` in ``eco_source/`` and then ``signoff run
signoff/slice.toml --only parasitics -D build=<folder>/eco_source``, whose
SPEF files the stage reads with ``read_spef -corner`` at SS, TT and FF.
The SDC is read after them, so that the port budgets count from the
extracted clock arrival. The stage stops when a SPEF file is missing or
older than the database (``FAIL: eco: no sign-off parasitics ...``, seen
once with an empty folder). It reads the same figures as sign-off:

::

    eco: before, SS func, setup WNS -1.1 ps, hold WNS 8.6 ps
    eco: before, TT func, setup WNS 204.2 ps, hold WNS -5.4 ps
    eco: before, FF func, setup WNS 267.7 ps, hold WNS -15.3 ps
    eco: before, 37 slew and capacitance violations

The repair follows: ``repair_design`` with a 10% slew margin,
``repair_timing -setup`` in func with a 5 ps margin, and ``repair_timing
-hold`` with a 10 ps margin and ``scan_en`` free. New nets get placement
estimates, and every other net keeps sign-off's parasitics. Only new and
resized cells move in ``detailed_placement``, since all others are locked
around it. Nets whose pins changed, or whose cells moved, lose their
wires and are routed by the incremental global route.

For detailed routing, each untouched net is made special, with a special
copy of its wires. The router then keeps clear of those wires and routes
only the repaired nets. The guides of the held nets are removed, because
the router stops with ``DRT-0218 Guide is not connected to design`` on a
special net's guides. This stopped the first run. After the route, the
special copies are removed and the nets are set back to regular, with
their own wires. The stage then checks that no net has lost its wires,
fails on any routing violation, and extracts and reports at every corner.

::

    [INFO RSZ-0038] Inserted 12 buffers in 8 nets.
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0046] Found 373 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 388 hold buffers.
    eco: repaired, SS func, setup WNS 10.1 ps, hold WNS 17.6 ps
    eco: repaired, TT func, setup WNS 204.2 ps, hold WNS 14.2 ps
    eco: repaired, FF func, setup WNS 267.7 ps, hold WNS 10.0 ps
    eco: repaired, 0 slew and capacitance violations
    eco: 402 cells new, moved or resized, 793 nets touched, wires taken off 391
    eco: holding the wires of 78636 untouched nets
    [INFO DRT-0157] Number of guides:     7470
    [INFO DRT-0199]   Number of violations = 811.
    [INFO DRT-0267] cpu time = 00:40:14, elapsed time = 00:14:01, memory = 21864.08 (MB), peak = 22225.56 (MB)

The figures after repair rest on sign-off's parasitics for the old nets
and on placement estimates for the 402 new ones. They are not routed
figures.

Results
=======

=========================================  ===========================  ===============================
Figure                                     Third pass (sign-off)        ECO, second run (stage)
=========================================  ===========================  ===============================
setup WNS, func, SS                        -1.1 ps (1 endpoint)         +10.1 ps after repair
hold WNS, func, TT                         -5.4 ps (2 endpoints)        +14.2 ps after repair
hold WNS, func, FF                         -15.3 ps (31 endpoints)      +10.0 ps after repair
pins over the slew limit, SS               37 (worst 0.347 ns)          0 after repair
router violations                          0                            811 after the first iteration
DRC violations                             0                            not run
cells added                                                             402 (12 slew, 2 setup, 388 hold)
sign-off parasitics step                                                654 s on 2 cores (1,162 s on 1)
pin access                                 3 min on 12 threads          6.5 min on 3 threads
detailed routing                           105 min on 12 threads        14 min for the first iteration
router memory, peak                        27.7 GB on 12 threads        22.2 GB on 3 threads
=========================================  ===========================  ===============================

No figure in the right column comes from sign-off. Paths into the SRAMs
rest on their typical-only model, so slack on them is an estimate in both
columns.

The router's memory grew from 6.4 GB after track assignment to 21.9 GB
during the first iteration, in the same steps as in the slice's first
route. It follows the design, not the number of repaired nets. A third
run through make on one thread read 14.8 GB at 30% of the first
iteration, against 15.7 GB on three, and was stopped at 16.6 GB, so fewer
threads do not bring the route under 16 GB.

Third run, on 12 threads
========================

A third run through make, on 12 threads with the machine's memory free,
read the same figures before and after repair and routed the repaired
nets around the held wires. Its first iteration took 5 min 39 s and
peaked at 24.4 GB. When this record was written it had spent 15 minutes
in the sixth iteration, the first of the stubborn tiles, with 48
violations left, and it had not finished.

=========  ==========
Iteration  Violations
=========  ==========
0          811
1          123
2          85
3          48
4          48
=========  ==========

What failed or went unchecked
=============================

* The detailed route did not finish in any run. The third run stood at
  48 violations after five iterations, so it is not known whether they
  clear.
* Nothing after the route ran: releasing the held nets, the check for
  lost wires, the stage's own extraction, final, GDS and the whole
  sign-off run. The stage's routed figures and how close its extraction
  comes to sign-off's are therefore unknown.
* Hold was read in func only. In shift, with ``scan_en`` at 1 and the
  kit's clock gate model, the stage read +4.2 ps at FF before repair,
  where sign-off reads -15.3 ps in both modes. The hold repair runs with
  ``scan_en`` free, which covers both modes.
* 373 endpoints were under the 10 ps hold margin, against 31 under zero,
  so the hold repair added 388 buffers to mend 33 misses.
* ``SLICE_FINAL_SOURCE`` still names ``5_2_route.odb`` by default, so
  ``make slice-gds`` takes the stage only when it is set to
  ``6_1_eco.odb``.
