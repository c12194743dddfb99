==========
RTL freeze
==========

The RTL is frozen at commit cde37c6. From there on, an RTL change needs a
reason from a report, a review or a failing test, written in the run
record of the change.

What the freeze rests on
========================

The last changes before the freeze and their reasons are in
``tile_rtl_timing`` (third round), ``slice_rtl_names`` and
``slice_sram_inputs``. On the frozen RTL these were run:

===========================================  ====================================
Check                                        Result on cde37c6
===========================================  ====================================
``tb/run_bench.sh``                          12 of 12 runs pass, 14.9 s of runs
MACs a cycle, GEMV1 and GEMV2, B = 8          256 and 256
RMS loop                                     24 cycles
``signoff run --only lock,design,bench``     pass at both levels
tile line and branch coverage                98.8% and 98.4%
tile mutants, all modules                    25 of 30 (26 needed)
tile mutants, control logic                  17 of 20 (14 needed)
===========================================  ====================================

The slice's third pass builds the frozen RTL through routing and sign-off
(``slice_third_pass``), which gives its coverage, mutants and the rtl
check on a final netlist.

What is not covered
===================

* The tile's mutant bar. Of the five survivors, three cannot show at the
  tile's ports as the bench drives them, one (the output queue's raw flag
  set on a pop) is equivalent because the flag is loaded again before the
  head is valid, and one (the slice 1 write gate reset) is equivalent by
  the reasoning in ``bench_mutants_coverage``. No proof of equivalence was
  run.
* The tile has not been placed with the frozen RTL and this session's
  flow. Its runs in ``tile_strip_and_tree`` used the RTL of 64515a4.
* The six reset synchronizer flops have no scan twin, since ASAP7 has no
  scan flop with an asynchronous reset. The specification asks for full
  scan, so this stays open in the floorplan and scan check.

Changes after freeze
====================

The first three changes below and the fifth to the ninth touch the top
only. The fourth touches assertion guards in both levels, and synthesis ignores it, but the
slice's netlist of the changed RTL differs by synthesis order
(``reset_guard``). Each of the last four names the smoke or bench run
that fails on the RTL before it and passes after it.

==========================================  ==========================================  ==========================
Change                                      Reason                                      Record
==========================================  ==========================================  ==========================
``wgt_ready``, ``act_ready`` and            A probe pulsed ``rst_n`` low for less than   ``tile_reset_pulse``
``lat_valid`` gated by the core             two ``clk`` edges in mid-traffic, and the
synchronizer's output as well as the pin,   tile took up to 2 beats on each stream
``reg_ack`` by the management one           while the core was still in reset
a kept copy of the latent valid flop that   ``lat_valid`` missed setup by 296.4 ps at    ``tile_spine_and_routing``
drives only the port                        placement, its gate on a leaf of the
                                            valid flop's buffer tree
the latent valid's copy holds on its own    synthesis had merged the copy back into     ``tile_second_placement``
output rather than the valid flop's         the valid flop (keep does not stop
                                            ``opt_merge``), and placed in the port
                                            block it missed by 386.6 ps
the assertion guard of twelve modules       sign-off's gate-level bench failed in       ``reset_guard``
starts set and clears after four low        every run of the tile's first routed
reset edges                                 pass, and the RTL failed alike from
                                            random starts
the halves and columns of the spine         sign-off of the tile's fourth pass failed   ``tile_fifth_pass``
fan-outs and the weight distributor's       ``g_column[3].data[27]`` by 54.5 ps from
halves carry keep, which synthesis          ``half_data[283]``, 647 um west of it,
passes to their flops                       and hold at FF by 42.6 ps from
                                            ``half_scale``, since synthesis had merged
                                            each pair of equal copies (256 of 512
                                            weight half flops were left)
``wgt_ready`` and ``act_ready`` take the    with valid low at the last credit, ready     smoke ``alternate_*``
valid pin into the next ready flag, so      fell and rose in turn, so a source whose
that they keep a credit back only for a     valid alternated against it never had its
beat that is taken                          last beat taken and the job hung (159 of
                                            160 weight beats, 31 of 32 activation
                                            beats)
the GEMV2 read-back block takes all six     bit 7 of the segment was dropped, so        bench ``q_groups_33_b1``
bits of the segment's block number          query blocks 32 to 47 read blocks 0 to 15
                                            and every GEMV2 record was wrong above
                                            Q_GROUPS 32, the reset value of 48
                                            included. No other segment, block or
                                            address of the top, slice or common RTL
                                            is narrowed this way.
the register bridge's state machine takes   the synchronizer's output fell              smoke ``core_reset_wait``
the core reset from its ``mclk``            asynchronously to ``mclk`` and fed the
synchronizer through two more stages        next state of ``manage_state``,
(``u_sync_core_running``). A request that   ``request_level``, ``ack_q`` and
finds the core in reset waits five cycles   ``reg_rdata``, so a core reset near an
for it to end instead of three, and one     ``mclk`` edge could split them and leave
that sees it while waiting for its          the port hung or the access served again.
acknowledge waits two more cycles, with     The longer waits cover the two stages, so
the acknowledge taken first                 that an access in the first cycle after a
                                            short reset is still served with the
                                            register's value (testbench run
                                            ``core_reset``).
the request reaches its synchronizer        after a joint reset whose ``mclk`` edges    smoke ``power_up_*``
through the synchronized management         came late, or with ``mclk`` stopped, the
reset, that synchronizer has no reset,      core served the request level left from
and the core reset no longer clears the     before the reset (ERROR 3 and STATUS 0x4
acknowledge, which falls only with the      in 6 of 12 and 4 of 4 power-ups), and
request                                     after a short core reset it could serve
                                            again a request that it had served
                                            before the reset
==========================================  ==========================================  ==========================
