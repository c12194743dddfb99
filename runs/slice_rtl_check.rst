=========================================
Slice: registers the rtl check left open
=========================================

Sign-off's rtl check compares the slice's final netlist with the RTL,
register by register, from matching start states. The whole run of the
fourth pass (``whole_signoff``) left it open on the normalizer's ``held``
registers, on three address bits of the weight SRAMs and on eleven RTL
registers without a partner. This record gives the two causes and the
synthesis change that closes them.

What was run
============

Each netlist was synthesized from the RTL of e42526a by
``flow/slice/synth.tcl`` or a changed copy of it, in the environment that
``flow/slice.mk`` gives synthesis, into a build folder of its own. It was
then linked into a database with no floorplan, and the rtl check alone was
run on it with 4 threads (``signoff run --only rtl``), from a copy of
``signoff/slice.toml`` whose ``files.odb`` names that database. The fourth
pass's own synthesized netlist, judged this way, gave exactly the points of
its whole run, so you can use the synthesized netlist to test a synthesis
change before you lay it out.

Cause
=====

Carry rows named one bit low
----------------------------

The normalizer's carry-save rows (``partial_carry``) are an unpacked array,
which read_slang hands to Yosys as a memory. Bit 0 of every carry row is 0,
and synth's memory passes dropped that bit from the words::

    mla_slice.u_result.u_normalizer.partial_carry: removing const-0 lane 0

memory_map then built each word from the remaining 30 bits and numbered
them from 0, so the flop named ``partial_carry[i][b]`` held RTL bit b + 1.
In the fourth pass's netlist, bit 30 of the first product is the XNOR of
``partial_carry[0][29]_reg`` and ``partial_sum[0][30]_reg``. The check
paired these 108 flops with the wrong RTL bits. The products follow from
them, and so do ``union_bits`` (28 bits) and every ``held`` bit of the
entries (896 bits), which the check could then not prove either. That is
1,032 of the 1,036 registers that differed.

Address registers loaded with a constant
----------------------------------------

Three kinds of address register are loaded with a value whose upper bits
are always 1.

=========================================  ==============================  =============
Register                                   Value loaded                    Bits always 1
=========================================  ==============================  =============
``u_weight_buffer.scale_write_address``    224 + ``write_word[7:5]``       5 to 7
``u_result.stage2_scale_address``,         384 + 6 x group + pair, at      7 and 8
``u_result.stage3_scale_address``          most 481
``u_result.stage2_cossin_address``         480 + token and group bit       5 to 8
=========================================  ==============================  =============

None of them is reset, so each starts at a free value and holds its
constant from its first load on. Yosys's opt_dff took that free start as a
don't-care and replaced the eleven flops by constants::

    Setting constant 1-bit at position 5 on $auto$ff.cc:337:slice$2537 ($dffe) from module mla_slice.

The check found no partner for them, so it could not prove what they
select: ``addr_in[5]`` to ``addr_in[7]`` of the four weight SRAMs, and the
latent store's ``access_address[5]`` to ``access_address[8]``, which its
request multiplexer loads from the scale and cos/sin addresses. Flops that
synthesis replaced by 0, such as ``scale_write_address[3]`` and ``[4]``,
were not reported. The netlist behaved as the RTL does, since each
register is loaded in the same cycle as the reset flag that selects it,
and the gate-level bench passed. The check cannot use that, because it
starts the RTL register at any value.

Fix
===

``flow/slice/synth.tcl`` changes in two places.

* The register arrays are mapped to flops (``memory_collect`` and
  ``memory_map`` after ``proc`` and ``flatten``) before synth's memory
  passes run. Each flop then keeps its RTL bit number.
* The optimization after synth's coarse stage, before and after the
  Kogge-Stone map, runs with ``-keepdc``. That option turns off every
  optimization that resolves a don't-care, among them opt_dff's
  replacement of a register loaded with a constant. ``-keepdc`` also stops
  opt_merge from merging flops whose start value is free, so ``opt_merge``,
  ``opt_expr -full`` and ``opt_clean`` run once more without it.

The coarse stage still replaces flops loaded with 0 by constants (13 flop
bits in this netlist, none loaded with 1), and the check reports none of them.

The change is sound because it only leaves out optimizations. Each kept
register is a flop loaded exactly as the RTL loads it, the early
memory_map makes one flop for each bit of each word, as the later one did,
and the merges are of flops with the same inputs, as synth's fine stage
made before.

Two trials set the form. With ``-keepdc`` alone the netlist had 81 more
flops than the fourth pass and 18 undecided registers. With ``opt_merge
-share_all`` three of the dot products' clock gates, whose enables equal
the fourth one's, were merged into it, so plain ``opt_merge`` is used.

Results
=======

The check on the fourth pass's synthesized netlist::

    FAIL  rtl          4 of 6 items passed, 146 s
            fail registers: 1036 of 9588 registers' next states differ from the RTL: u_result.u_normalizer.g_entry[0].g_half[0].held[100], ...
            fail macros: 12 of 706 macro inputs differ from the RTL: u_weight_buffer.u_sram_b1.u_macro/addr_in[5], ...
            note: 11 registers of the RTL have no partner: u_weight_buffer.scale_write_address[6], ...

With the arrays mapped first, only the constant address registers were
left::

    FAIL  rtl          4 of 6 items passed, 131 s
            fail registers: 4 of 9585 registers' next states differ from the RTL: u_result.u_latent_store.access_address[5], ...
            fail macros: 12 of 706 macro inputs differ from the RTL: u_weight_buffer.u_sram_b1.u_macro/addr_in[5], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

With both changes::

    PASS  rtl          7 of 7 items passed, 226 s
            note: not a full proof: 3 of 29550 compare points rest on 20000 random cycles (u_mac_array.g_row[0].u_dot_product.carry[1], u_result.u_normalizer.partial_carry[1][1], u_weight_buffer.scale_write_address[4])

=====================================  ===============  ===============  ===============
Figure                                 Fourth pass      Arrays first     Both changes
=====================================  ===============  ===============  ===============
rtl check                              FAIL             FAIL             PASS
registers that differ                  1,036 of 9,588   4 of 9,585       none of 9,595
macro inputs that differ               12 of 706        12 of 706        none of 706
RTL registers without a partner        11               11               none
undecided registers                    3                2                3
standard cells after synthesis         65,167           65,534           65,960
flops                                  9,445            9,442            9,452
clock gates                            60               60               60
SLVT share                             13.1%            13.2%            12.5%
cell area, um2                         8,542.2          8,537.0          8,596.2
=====================================  ===============  ===============  ===============

The three undecided registers of the fourth pass were bits 10 to 12 of
``u_result.multiplier_triple``, an adder whose form follows ABC. The fixed
netlist proves them. Its three undecided registers are kept flops that the
RTL loads only with 0, each now the merge of several such bits (bits 1 to
3 of the four carry rows, for example). The check rests them on its 64
random runs of 20,000 cycles, which found no difference.

Sign-off's gate-level bench passed 24 of 24 runs on the fixed synthesized
netlist. Its structure check fails there only on the four unread
``scan_in`` ports and the four constant ``scan_out`` ports, exactly as on
the fourth pass's synthesized netlist, since scan is stitched after
synthesis.

What was not checked
====================

* No layout was made from the fixed netlist. Its timing after placement
  and at sign-off is not known, and the slice's figures in the README are
  still those of the fourth pass.
* The rtl check and the gate-level bench ran on synthesized netlists
  without scan, not on a final netlist. The slice's whole sign-off was not
  run again, so ``signoff/pending`` keeps its rtl row until a pass built
  with this script has been judged.
* The top's synthesis (``flow/tile/synth.tcl``) is unchanged. The tile's
  rtl check found no register that differs on its second routed pass.
