======================================
Tile: RTL changes for placement timing
======================================

The tile placement of ``tile_placement`` missed the func target of -42 ps
by about 600 ps, and its causes were in the top's RTL. This record gives
the changes, the checks on them, and the placement that followed. The
placement reads the slice's views written from the slice's CI placement
(``build/slice/ci/3_1_global_place.odb``, wirelength-driven only), so
every figure on a path that crosses a slice pin is an estimate.

Cause and fix
=============

Output packer and rotary unit. The rotary unit read the queue head through
the queue's 13-way read multiplexer and wrote its rotated beat back over
the head, and the latent port loaded ``lat_data`` from the same
multiplexer with ``lat_ready`` as the enable. The head now moves into a
head register. The queue's entries are written by appends alone, so
``g_entry[*].last`` no longer takes the head's flag. The rotary unit
copies the head and the cos/sin word into its own registers and rotates
both by one pair a step, so each operand comes from the low bits with no
multiplexer. Its rotated beat is written into the head register, whose
data multiplexer is selected by the rotary unit's write rather than by
the port's pop.

Handshake pins. ``wgt_valid`` and ``act_valid`` now reach only the beat
register's valid flop. The credit counters count the registered beats a
cycle later, and the ready flag reserves a credit for a beat taken in the
current cycle whenever ready is high. With valid held high this is the
exact count. The two-entry buffer of the brief was not needed on these
ports, because the credits already guarantee room behind them.

The ``lat_`` port was first built as a two-entry buffer with
``lat_data`` selected by a read pointer. Placed, the selection missed the
375 ps output budget by 186 ps, because ``lat_data`` already needs most
of the budget to cross the strip from the port register block to its
pins. The port is now one register that drives ``lat_data`` directly and
is loaded only while empty, so ``lat_ready`` reaches two flops and the
port sends at most one beat every two cycles. The interface description
states the rate.

Reduction and rsqrt. ``fp32_add`` has a parameter ``STAGES``. Its default
of 2 keeps the slice's logic as it was, and 3 registers the compared
operands and the near path's difference, then aligns and normalizes, then
adds in the far path. The reduction's three adders use 3 stages. The
first level still reads operand registers, and the later adds take their
operands directly from the adder before them, so the loop is
1 + 1 + 4 + 3 + 3 + 3 + 5 + 2 + 2 = 24 cycles. The rsqrt multiply takes
three cycles (four 3:2 levels, then three levels with the carry of the
low 23 bits, then the high add), and its subtract and pack share one
cycle, so the rsqrt keeps its five cycles.

``norm_max`` took two comparators in series after the column registers.
It now compares the four columns pairwise in one level and selects one
hot. ``u_records`` counted a flag from the latent port at the far end of
the spine. The flag is now registered next to the counter, and RECORDS
counts a record one cycle after the port reports it, in the same cycle
that DONE rises.

Scan outputs. Each slice chain leaves the tile through an AND with
``scan_en``, so that in func each of ``scan_out[31:0]`` is a constant.
``scan_out[35:32]`` are still tied to 0 in the RTL and connected by the
flow when it stitches the top's chains.

Slice reset. The slice registers ``rst_n`` at its edge. Read in the RTL,
the pin rises two cycles after the top's registered reset, through the
command fan-out's two stages, and the slice follows a cycle later. The
earliest command after a reset needs a START write, the registered
``job_start`` and the sequencer's registered outputs, and then the same
two fan-out stages, so it reaches the slice at least two cycles after the
slice leaves reset.

What was run
============

* ``bash tb/run_bench.sh`` on the final RTL: 12 passed, 0 failed, with
  ``FIGURE macs_per_cycle 256.00``, ``FIGURE gemv2_macs_per_cycle 256.00``
  and ``FIGURE rms_latency_cycles 24``.
* ``signoff run signoff/tile.toml --only lock,design,bench``: lock, design
  and bench pass, ``bench_macs_per_cycle=256``,
  ``bench_gemv2_macs_per_cycle=256``, ``bench_rms_latency_cycles=24``.
* ``tests/unit/top/run_smoke.sh``: 12 passed, 0 failed. The model's tests:
  32 passed.
* ``tests/unit/numerics/run.sh``: 268,262 passed, 0 failed, which checks
  the default two-stage adder and the rsqrt against the model.
* A run-time copy of the numerics bench with ``STAGES`` of 3 and a
  latency of 3 (under ``build/``, not committed): 801,596 passed, 0 failed.
* ``make tile-place TILE_THREADS=3`` twice, with the slice views of the CI
  placement: run 1 with the two-entry latent buffer and the rotary unit
  reading the head register through its multiplexer, run 2 on the final
  RTL.

Result
======

From ``place_func.txt`` and ``place_func_endpoints.rpt``. Every column is
func mode at SS with ideal clocks. The first column is the placement on
the slice's own views in ``tile_placement``, and where that run gives no
figure for a group, the provisional run's.

================================================  ==========  ==========  ==========
Endpoint group                                    Before, ps  Run 1, ps   Run 2, ps
================================================  ==========  ==========  ==========
setup WNS                                         -678.6      -374.8      -302.7
setup TNS                                         -169,557    -157,082    -61,628
violating endpoints                               810         1,014       724
``u_rotary.operand_element[*]``                   -678.6      -374.8      met
``u_output_packer`` head, count, pointer, last    -488.6      -338.6      met
latent out (``lat_data`` ports)                   1.0         -186.2      9.1
``u_port_strip.lat_data`` registers               -455.0      met         -120.2
``lat_ready``                                     -218.4      -174.3      85.2
``scan_out[*]``                                   -365.2      -331.5      -302.6
reduction adders, first stage                     -267.9      -288.6      -280.9
reduction adders, last stage                      about -214  -147.2      -196.9
``u_reduction.u_rsqrt``                           -248.2      -174.4      -143.2
``u_result_collect.column_ss``                                            -162.0
``u_port_strip.act_ready_q``                                              -78.5
``u_register_file.u_records``                     -219.7      met         met
``u_result_collect.norm_max``                     -177.2      met         met
slice ``rst_n``                                   -140.1      met         met
weight stream in                                  -30.8       189.7       204.1
``wgt_ready``                                     85.9        73.1        75.1
``act_ready``                                     185.7       124.4       106.3
================================================  ==========  ==========  ==========

The three ``scan_out`` endpoints of run 2 are the top's own chains, which
the flow stitches after placement. Their last flops are timed against the
375 ps output budget in func.

What is left
============

* The reduction's three-stage adders still miss by up to 281 ps. The
  first stage's worst path runs from ``step[7]`` through the operand
  multiplexer, the exponent compare and the near path's subtraction to
  ``near_swap_1``, 21 cells with about 250 ps of wire on the select. The
  second stage (leading-zero count and shift) misses by up to 102 ps and
  the third by 197 ps. A leading-zero anticipator in the first stage, or
  a fourth adder so that no operand multiplexer sits in front of an
  adder, would be the next step. The loop has no cycle to spare.
* ``u_port_strip.lat_data`` misses by 120 ps on the head register's data
  and the load enable, which both cross the north slice row.
* ``column_ss`` and ``act_ready_q`` were not read.
* ``scan_out[32..35]`` belong to the flow's stitching.

What was not checked
====================

Hold, the fast corner, shift mode and routing were not run. The
floorplan and scan check after placement reported four failures in both
runs. The six reset synchronizer stages have no scan twin, as before. The
check follows chains through buffers and inverters only, so it stops at
the new AND with ``scan_en`` behind each of the 32 slice chains. It also
reports ``2 scan paths leave one point`` where a chain passes a flop that
drives an output port through buffers (``u_register_bridge.reg_rdata[7]``
in chain 32, ``u_port_strip.lat_data[0]`` in chain 34), which stops its
trace and its coverage count. That was found by tracing the chains in
run 2's database, and no chain was seen to be broken.
