=====================================
Slice: second full pass and sign-off
=====================================

What was run
============

The slice flow of commit 5ec41c5 from the stitched placement of the first
pass, with the clock tree stage's SRAM fix (``slice_first_pass``), through
clock tree, global route, detailed route (12 threads, 54 minutes, 0
violations), fill, GDS and views. Then ``signoff run signoff/slice.toml
-j 6`` in full, both modes and every check, which took 26 minutes. The
SRAM figures rest on the macros' typical-only model and are estimates.

Cause and fix
=============

The SRAM clock fix did what it was meant to. Sign-off's equivalence check
now passes all 706 SRAM inputs, the final netlist passes every bench run
from random flop states, and power and IR drop have figures. Their rows
in ``signoff/pending`` had nothing left to cover and are gone.

Setup into the SRAM data pins got worse, from -47.0 to -83.2 ps at SS.
The fix clocks three SRAMs from branches nearer the root, 46 ps ahead of
the registers that write them, which takes setup margin from paths that
were already long. The worst path runs from one register through the
select of the 128-bit write data multiplexer, with a fanout of 107 behind
two buffers, and then through nine hold buffers of about 330 ps in all:

::

    0.3805 ^ u_weight_buffer.scale_write_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.6699 v place15163/Y (BUFx10_ASAP7_75t_L)          fanout 73
    0.8873 ^ hold18238/Y (BUFx2_ASAP7_75t_R)
    ...
    1.2013 ^ hold17319/Y (BUFx2_ASAP7_75t_R)
    1.2054 ^ u_weight_buffer.u_sram_b0.u_macro/wd_in[29] (fakeram_256x128)
    1.1675 ^ u_weight_buffer.u_sram_b0.u_macro/clk (capture)
   -0.0832   slack (VIOLATED)

The hold buffers on an SRAM input are what the early SRAM clock was meant
to make unneeded. Why hold repair added them, and the fix, are the subject
of ``slice_sram_inputs``.

Two port registers now miss the clock skew limit of 41.7 ps (5% of the
period) at SS and TT. ``u_mac_array.stage4_weight_scales[8]_reg`` is
clocked at 385.3 ps where the port registers' mean is 326.9 ps.

Results
=======

========================================  ==============  ==============
Figure                                    First pass      Second pass
========================================  ==============  ==============
setup WNS after the tree, func            -11.1 ps        -36.4 ps
hold WNS after the tree, both corners     +6.2 ps         +6.5 ps
setup WNS at global route, func           -35.3 ps        -68.7 ps
detailed route violations                 0               0
sign-off setup slack, func, SS            -47.0 ps        -83.2 ps
failing setup endpoints at SS             49              193
sign-off hold slack, worst corner         +2.1 ps         -0.3 ps at FF
port register skew at SS                  not judged      58.4 ps
pins over the slew limit at SS            62              57
power on the workload, TT                 no figure       88.8 mW
IR drop, VDD and VSS                      no figure       0.31%, 0.33%
cell area                                 10,658 um2      10,793 um2
wire length                               520,776 um      531,120 um
equiv, power, ir                          FAIL            pass
========================================  ==============  ==============

Sign-off's verdict was FAIL. Equiv, power and ir failed only on their
stale rows in ``signoff/pending``. Clocks failed on the port register
skew. Gatesim, rtl, slack, electrical and record are open, each with its
row. Design, bench, coverage (99.4% of lines, 98.7% of branches), lvs,
drc, routing, mutants (28 of 30) and the rest passed.

What failed or went unchecked
=============================

* gatesim: every run from all-ones flops still stops at time 0 on the
  top's assertion ``credits_bounded``. The 24 runs from random states on
  the synthesized and final netlists pass.
* rtl: the normalizer's unpacked array, as on the first pass, and the
  address bits 5 to 7 of the weight SRAMs, which were not diagnosed.
* slack, clocks and electrical above. The repair stage after routing
  (``make slice-eco``) still does not converge and was not run.
* The scan shift simulation was not run again on this pass's netlist.
