=========================
Slice: sixth pass
=========================

What was run
============

The slice was rebuilt from synthesis on the RTL of e42526a with the
synthesis fix of ``slice_rtl_check`` and the 1.5:1 outline of
``outline`` (frozen at 212.544 x 140.400 um), through detailed route,
fill, GDS and views, on 8 threads (10 for detailed route), and judged
whole by sign-off on 12 jobs::

    make build/slice/6_final.gds build/slice/views/mla_slice.lef ...
    signoff run signoff/slice.toml -j 12 --out build/signoff/slice

The final stage read the detailed route directly. The repair stage after
routing (``make slice-eco``) was started on this pass and stopped before
routing, as below.

Results
=======

::

    floorplan: outline frozen at 212.544 x 140.400 um
    floorplan: utilization 54.1% (cells, taps and macros over 29083.5 um2 of core)
    place: setup WNS -20.4 ps, TNS -184.9 ps at SS
    cts: setup WNS -29.9 ps, hold WNS 1.6 ps over both corners in func
    grt: setup WNS -16.1 ps, hold WNS 1.9 ps over both corners in func
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF FAIL slice (not signed off): 24 passed; failed: rtl, clocks; open: slack, electrical, record

``rtl`` fails only on its pending row, which no longer has anything under
it: the check passes on the final netlist, with 3 of 29,550 compare points
resting on random cycles. The row is removed.

==============================  ===================  ====================
Sign-off figure                 Fourth pass          Sixth pass
==============================  ===================  ====================
outline                         193.5 x 153.9 um     212.544 x 140.4 um
rtl                             1,036 registers,     pass
                                12 SRAM inputs
setup, SS func                  -9.2 ps, 1 endpoint  -58.5 ps, 60
hold, FF                        -0.2 ps, 1           -5.6 ps, 19
slew over 0.32 ns, SS           90 pins, 0.401 ns    72 pins, 0.365 ns
clock pin slew, TT              pass                 82.7 ps on 11 pins
port register skew, SS          31.7 ps              27.6 ps
IR drop (estimate)              0.53% / 0.47%        0.60% / 0.61%
power (estimate)                88.37 mW             89.39 mW
DRC, LVS                        0, clean             0, clean
gate-level bench                24 of 24             24 of 24
synthesized cells               65,167               65,960
==============================  ===================  ====================

The SE pins of the fourth pass are gone from the slew list, since
``scan_en`` is now built by place. The setup misses sit in the sum of
squares (``square_row[0]`` into ``square_input[22]``), which the fourth
pass missed by 9.2 ps, and the synthesis that keeps constant-loaded
registers costs about 20 ps at placement (+0.3 ps on the fifth pass's
netlist, -20.4 ps on this one).

What failed or was not run
==========================

The repair stage stopped at its first setup move with GRT-0703 (no
segment reaching a pin) in the incremental global route started on the
routed database, as the tile's did. Both stages now route globally afresh
after the repair; neither has been run that way to the end on the slice.
The scan shift simulation passes on this pass's final netlist (four
chains of 2,363 flops, each bit back after 2,363 cycles, 675 s). Flat
timing and the IR shares were not run, since the tile has no routed pass
on this outline.
