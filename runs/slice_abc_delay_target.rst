=================================
Slice: ABC delay target and setup
=================================

What was run
============

The slice flow through placement (``make slice-detail-place``) on the RTL
of commit bbb1a22, twice, with nothing changed between the runs but
ABC's delay target: synthesis, the floorplan, timing-driven global
placement, ``repair_design``, detailed placement, ``repair_timing -setup``
bounded to 300 iterations, and timing at SS (0.63 V, 100 C) with the 5%
derates, 10% on the SRAMs, 25 ps of setup uncertainty and ideal clocks.

Cause
=====

With ABC mapping for delay at the full period of 833 ps, placement ended
114 ps short, and the worst paths were 25 gates deep:

::

    place: setup WNS -114.1 ps, TNS -31914.9 ps at SS
    Startpoint: u_result.u_sum_of_squares.total_held[28]_reg
    Endpoint: u_result.u_sum_of_squares.u_scale.sum_row[26]_reg
                    894.5   data arrival time
                   -114.1   slack (VIOLATED)

ABC times the logic between registers alone. It sees no clock-to-output or
setup of the flops, no uncertainty, no derate and no wire, so at 833 ps it
took most paths as met, recovered area on them and mapped three quarters
of the cells to RVT. ``repair_timing`` then had to win back about 200 ps
on 1,518 endpoints by sizing one gate at a time.

Fix
===

ABC's target is now the logic's share of the period
(``SLICE_ABC_DELAY_PS`` in ``flow/slice.mk``): 833.3 ps less 25 ps of
uncertainty, about 60 ps of clock to QN and 28 ps of setup of
``SDFHx1`` at SS, less the 5% late derate, which gives 680 ps. ABC keeps
the same cells and moves the slow ones to faster Vts.

=====================================  ================  ================
Figure                                 ABC at 833 ps     ABC at 680 ps
=====================================  ================  ================
cells after synthesis                  63,298            63,298
SLVT after synthesis                   8.9%              13.2%
cell area after synthesis, um2         8,324.0           8,326.1
WNS before ``repair_timing``           -198.1 ps         -69.9 ps
TNS before ``repair_timing``           -124.7 ns         -13.5 ns
failing endpoints before               1,518             772
WNS after placement                    -114.1 ps         -9.2 ps
TNS after placement                    -31.9 ns          -31.9 ps
failing endpoints after                723               11
cells after placement                  71,336            67,880
SLVT after placement                   8.1%              11.1%
cell area after placement, um2         9,707.2           9,440.8
utilization (cells, taps, SRAMs)       58.7%             57.8%
worst hold at SS, ideal clocks         +11.9 ps          +11.9 ps
=====================================  ================  ================

With the new target, the last misses are in ``fp32_mul`` as the sum of
squares scales its total by 1/N (2 endpoints, -9.2 ps), in the dot
products (6, -3.6 ps) and in the sum of squares' adder (3, -3.4 ps). The
target of -42 ps (5% of the period) is met.

The flow's own run with the new target, ``make slice-detail-place`` on the
RTL of commit 3b74030 (a revised weight buffer), ended here:

::

    place: setup WNS -20.9 ps, TNS -82.2 ps at SS
    place: 71230 instances, utilization 57.7% (cells, taps and macros over the core)
     worst ps       TNS ps  endpoints  unit
        -20.9        -82.1          8  u_mac_array.g_accumulate.u_adder

with 67,344 cells, 10.7% of them SLVT, and +7.3 ps on the worst path from
``scan_en``. All 8 misses end on the first stage of ``fp32_add`` in the
accumulators (``near_used_q``, ``near_difference_q``): the 25-bit
significand compares that decide ``near_used`` ripple through five
``MAJx2`` in series after the exponent compare, 27 gates in all,
nearly all of them SLVT already.

What was not checked
====================

Clocks are ideal and parasitics are placement estimates, so every slack
here will move with the clock tree and routing. Hold, the fast corner and
the shift mode were not repaired or judged at this stage. The SRAM
figures rest on a typical-only model and are estimates.
