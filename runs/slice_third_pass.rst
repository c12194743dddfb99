=====================================
Slice: third full pass, frozen RTL
=====================================

.. image:: slice_third_pass.png
   :alt: routed slice of the third pass, wires of M5 and M6 over the cells

What was run
============

``make slice-gds slice-views SLICE_THREADS=12`` on commit 66f5444, whose
slice RTL is the frozen RTL of cde37c6 and has not changed since, then
``signoff run signoff/slice.toml -j 6`` on the result. The tile bench was
being extended while that run read it, so its bench, coverage, mutant and
gate-level runs failed on a half-written bench. They were run again on
commit e1d0bb8's bench with ``signoff run signoff/slice.toml --only
lock,design,bench,coverage,gatesim,mutants -j 4``, and their figures
below come from that run.

Cause and fix
=============

This pass is the first on the frozen RTL. Its changes against the second
pass are those of ``slice_rtl_names`` and ``slice_sram_inputs``: packed
arrays for the normalizer and the token records, eight kept copies of the
scale write select, and each SRAM clock hung on the buffered branch that
leaves its inputs the most hold slack. The setup miss into the SRAM data
pins (-83.2 ps on the second pass) is gone, because the write data select
no longer carries a chain of hold buffers, and the port register skew now
meets its limit.

::

    grt: setup WNS -13.4 ps, hold WNS -17.6 ps over both corners in func
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF FAIL slice (not signed off): 19 passed; failed: bench, coverage, mutants, clocks; open: gatesim, rtl, slack, electrical, record

The ``clocks`` failure is sign-off's note that the pending row for the
port skew no longer fails, and the row is removed.

Results
=======

=======================================  ==========================  ==========================
Figure (sign-off unless named)           Second pass                 Third pass
=======================================  ==========================  ==========================
cells at synthesis                       64,899                      65,158
setup WNS, func, SS                      -83.2 ps (193 endpoints)    -1.1 ps (1 endpoint)
hold WNS, FF                             -0.3 ps                     -15.3 ps (31 endpoints)
hold WNS, TT                             met                         -5.4 ps (2 endpoints)
port register skew, SS                   58.4 ps (limit 41.7)        17.0 ps
clock latency, SS                        326.9 ps mean               329.4 ps
pins over the 0.32 ns slew limit, SS     57                          37 (worst 0.347 ns)
router violations                        0                           0
DRC violations                           0                           0
power, typical (estimate)                88.8 mW                     88.5 mW
static IR drop, VDD and VSS (estimate)   0.31% and 0.33%             0.41% and 0.36%
registers that differ from the RTL       1,051                       1,036
SRAM inputs that differ from the RTL     12                          12
detailed routing, 12 threads             54 min                      105 min
=======================================  ==========================  ==========================

Power and IR drop rest on the SRAMs' typical-only model and the
specification's SRAM power, so both are estimates. Detailed routing took
longer because the machine also ran the tile's placement and simulations.

The one setup miss runs from ``u_mac_array.operand[58]`` into an FP32
adder's sign flop. The hold misses are scan hops between accumulator
banks, ``bank[27]`` of bank 9 into ``bank[27]`` of bank 11, and the rtl
check's 1,036 registers are all ``held`` bits of the normalizer's entries,
which the packed arrays did not cover. The 12 SRAM inputs are the address
bits 5 to 7 of the weight SRAMs, as before.

What failed or went unchecked
=============================

* Setup misses by 1.1 ps at one endpoint, and hold by 15.3 ps at FF on
  scan hops. The flow has no repair stage after routing.
* 37 pins over the slew limit at SS, all ``SE`` pins of the weight word
  registers behind one scan enable buffer.
* The rtl check's names of the normalizer's ``held`` registers and the
  weight SRAMs' address bits.
* The whole run's bench, coverage, mutant and gate-level results came
  from a half-written bench and were replaced by the second run.

The second run passed bench (15 of 15), coverage (99.4% of lines and
98.8% of branches) and mutants (28 of 30 over all modules, 19 of 20 in
control logic). Its gate-level runs then stopped at time 0 with seed 3 on
the top's new assertion ``release_hidden``, which a random start of the
synchronizer's flops set off. Commit b2c7020 arms it only on a real release,
and ``signoff run --only gatesim`` then passed all 24 runs of the
synthesized and final netlists, from random and all-ones flop states, so
the ``slice:gatesim`` row goes.
