===================================
Assertion guards from random starts
===================================

What was run
============

The tile's first routed pass (``tile_first_route``) failed sign-off's
gate-level bench in every run on the synthesized netlist. Each run
stopped on a slice assertion, ``one_store_request`` in the slice's result
unit, at the first clock edge. A probe then built the RTL bench in
Verilator with ``--x-initial unique`` and ran it with
``+verilator+rand+reset+2`` from several seeds, and with
``+verilator+rand+reset+1`` for the all-ones start, which is how sign-off
starts its gate-level runs. The slices are simulated from their RTL in the
tile's gate-level bench, so their assertions run there.

Cause and fix
=============

Every module with assertions holds them off with a flag,
``awaiting_reset``, until a reset has acted. The flag had no start value
and was cleared by the first edge at which the module's reset was low. A
random start leaves it clear from the outset, so the checks judged state
that no reset had written. The RTL failed the same way from seeds 1 to 3.

::

    [0] %Error: slice_result.sv:610: Assertion failed in mla_tile_tb.dut.u_slice_3.u_result.one_store_request: 'assert' failed.
    [0] %Error: slice_weight_buffer.sv:147: Assertion failed in mla_tile_tb.dut.u_slice_5.u_weight_buffer.g_select[0].scale_select_copy: 'assert' failed.

Starting the flag set by its declaration took those away, but seed 11
still failed two edges later on ``known_command`` in slice 6. The slice's
reset passes three registers on its way from the pin (the core
synchronizer's second stage, the top's spine register and the slice's own
register), and a simulation starts each at any value. In that run the
slice's own register started low, so the flag cleared at the first edge,
while the top's logic upstream had not been reset and sent a command of
no known kind.

The flag now starts set and clears only once the reset has been low at
four edges in a row, by a four-bit history of the reset, which the deepest of those chains cannot give from
its start values alone. Every real reset is longer, since the
synchronizer holds its output low for two edges after the pin rises and
the first reset of a run lasts eight ``mclk`` cycles. The change is in
the assertion guard of all twelve modules that have one, six in the slice
and six in the top. Synthesis reads the RTL with assertions ignored, and
the guard has no other load.

Results
=======

=================================  ==============  ==============  ==============
RTL bench in Verilator             Earlier guard   Start value     Four low edges
=================================  ==============  ==============  ==============
seeds 1 to 3, b1 run alone         0 of 3          3 of 3          see below
seeds 1 to 3, all 12 runs          not run         not run         36 of 36
seed 11, all 12 runs               not run         0 of 12         12 of 12
seeds 12 and 13, all 12 runs       not run         24 of 24        not run
seeds 21 to 24, all 12 runs        not run         not run         48 of 48
all-ones start, all 12 runs        not run         12 of 12        12 of 12
=================================  ==============  ==============  ==============

On the final guard, sign-off's own bench on the RTL (zero start) passes 16
of 16 items, and the four-state reset simulation passes.

The slice's synthesized netlist is not the same after the change, though
the guard leaves no cell: yosys gives 65,167 cells against 65,158, since
the extra flops change the order in which later passes meet the logic. A
guard of one flop with a start value alone left the netlist identical,
but it failed from seed 11.

What failed or went unchecked
=============================

* Sign-off's gate-level bench has not yet run on a netlist of this RTL.
  The probe ran the RTL in Verilator only, and its command is not part
  of the repository.
* The slice's third pass and the tile placements before this change were
  built from the earlier RTL, whose netlists differ from this RTL's by
  synthesis alone.
