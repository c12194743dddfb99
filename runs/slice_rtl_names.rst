=========================
Slice: register names
=========================

Sign-off's rtl check compares the next state of each register of the
slice's final netlist with the RTL's, and pairs the two by name. On the
first and second passes it failed on 1,039 registers of the normalizer.
This record gives the RTL change for the part of that failure that lies in
the names, and what is still open.

Cause and fix
=============

The normalizer declared its rounding input as an unpacked array
``logic [6:0] whole [8]``. Synthesis maps such an array as a memory, and
the flops of the second pass's netlist are named ``whole[0][0]`` to
``whole[0][55]`` where the RTL has ``whole[i][b]``. Seven of them had no
partner at all, and the others were paired with the wrong bits.

``whole`` is now the packed array ``logic [7:0][6:0] whole``. Every read and
write keeps its index, so the behaviour is the same. The synthesized
netlist names its flops ``whole[0]`` to ``whole[55]``, one name for each
RTL bit, in the same form as the ``held`` registers beside it.

The sum-of-squares unit's token record ``info [5]`` was named the same way,
as ``info[0][0]`` to ``info[0][29]``, although sign-off did not report it.
It is now the packed array ``token_info_t [4:0] info`` and is named
``info[0]`` to ``info[29]``. The other unpacked arrays of registers in the
slice (``partial_sum``, ``partial_carry`` and ``scale_register``) keep one
name per element and bit, and the rest are wires.

What was run
============

* ``make slice-synth`` into a build folder of its own, with two threads:
  the names above, read from ``1_synth.v``. No flop name of the slice has
  two indices left but those of ``partial_sum``, ``partial_carry`` and
  ``scale_register``.
* ``bash tb/run_bench.sh``, ``tests/unit/top/run_smoke.sh`` and
  ``signoff run signoff/slice.toml --only lock,design,bench``, with the
  results in ``tile_rtl_timing`` under its third round.

What is open
============

The rtl check was not run again, because it needs a final netlist of the
slice, so it is not known how many of the 1,039 registers now pass. By the
RTL, the names explain only ``whole``. The other registers that differ on
the second pass are 896 ``held`` bits, 108 ``partial_carry`` bits and 28
``union_bits`` bits. None of them reads ``whole``. They all follow from
``partial_carry``, whose next state differs although ``partial_sum`` beside
it, built the same way, matches. Their cause is not known yet.
