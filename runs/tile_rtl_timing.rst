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

Second round: adders, rsqrt, port strip and queue
==================================================

This round reads the slices through views written from the slice's placed
database, in place of the wirelength-driven CI placement above. The RTL
of b7f098d was placed again on those views first (run B), and five
placements followed on the changed RTL (runs 3 to 7). Every run is
``make tile-place`` with three threads, func mode at SS with ideal clocks,
from ``place_func.txt`` and ``place_func_endpoints.rpt``.

Cause and fix
-------------

Synthesis maps the top with ``abc -D 833``, a delay target of the whole
period with no room for the clock-to-output, setup, uncertainty or wires.
The mapper folds any carry tree whose path looks shorter than that back
into a carry chain, and placement adds no timing repair, so every stage
that the mapper can stretch lands 100 to 150 ps short once placed. In run
4 the rsqrt's subtract was a chain of 13 AND-OR cells although the RTL
wrote a Kogge-Stone tree. A stage therefore has to be shallow in its
mapped structure, not only in its written form. The RTL keeps (``keep``)
each level of the trees that matter, which holds the structure through
the mapper.

Three-stage adder. The first stage now only unpacks, compares the
exponents and orders the operands. The near path's subtractions move to
the second stage beside the alignment, which also forms the far path's
half sum and carry and every exponent that the third stage may pick. The
third stage counts the near difference's leading zeros in a tree and
looks up its underflow in a 25-bit flag word made one stage earlier. The
three far sums, the three near differences, the leading-zero tree and
the near exponent keep their levels. The two-stage form of the slice is
not changed. A parameter ``REGISTER_OUTPUT`` of 0 leaves the last register
to the user.

Reduction. The adders' last registers are replaced by the registers that
take their results. Each input of the first two adders is the OR of a
register loaded from the column registers for the first level and one
loaded from an adder's result for a later level, and each holds zero
while the other is in use. No multiplexer select reaches an adder input,
and a later level's select acts at a register's data input. The samples
stay in the cycles of the specification's table, so the loop keeps its
24 cycles.

rsqrt. The high add of T x C and the subtract A - P are Kogge-Stone trees
with their levels kept.

Port strip. ``lat_data`` loads in every cycle that ``lat_valid`` is low,
so its 256 enables come from the valid flop in the strip and no longer
from the queue head's valid at the spine. ``act_ready_q`` and
``wgt_ready_q`` compare the credits with the grant added against 0, 1
and 2, kept, and the registered beat and the ready flag select last.

Output queue. The head register reads its entry under a one-hot read
select of 13 flops in place of a 4-bit pointer and its decode, and the
entries meet in an OR.

What was run
------------

* ``bash tb/run_bench.sh`` on the final RTL: 12 passed, 0 failed, with
  ``FIGURE macs_per_cycle 256.00`` and ``FIGURE rms_latency_cycles 24``.
* ``signoff run signoff/tile.toml --only lock,design,bench``: lock, design
  and bench pass, ``bench_macs_per_cycle=256``,
  ``bench_gemv2_macs_per_cycle=256``, ``bench_rms_latency_cycles=24``.
* ``tests/unit/top/run_smoke.sh``: 12 passed, 0 failed.
* ``tests/unit/numerics/run.sh``: 801,596 passed, 0 failed.
* A run-time copy of the numerics bench with ``STAGES`` of 3, an add
  latency of 3 and the multiplier's result delayed one cycle to keep its
  latency of 2 (outside the repository): 801,596 passed, 0 failed.
* A run-time bench outside the repository that adds 20,000,000 random
  pairs, biased to near exponents, cancellations and the ends of the
  range, in both forms of ``fp32_add`` and compares the sums: 20,000,000
  compared, 0 differ.
* ``make tile-place TILE_THREADS=3`` six times, about 9 minutes each. Run
  B is b7f098d. Run 3 has the new adder, the reduction's result registers
  and the rsqrt's trees unkept. Run 4 adds the OR-combined operands and
  the port strip, run 5 the kept far sums and rsqrt trees, run 6 the kept
  near path and the one-hot queue read, and run 7 the kept leading-zero
  tree and the kept ready comparisons.

The mapped top has 51,968 cells after synthesis in run 7 against 49,128
in run B (``synth_cells.rst``). 9.3% of them are SLVT.

Result
------

Worst slack of each endpoint group in ps. ``met`` means that the group
has no path among the 1,000 worst. Run 3's report was overwritten by run
4, so its counts were not kept. The ``column_ss`` figures come from
``report_checks`` on the placed databases of runs B, 5 and 7.

=========================================  =========  =========  =========  =========  =========  =========
Endpoint group                             Run B      Run 3      Run 4      Run 5      Run 6      Run 7
=========================================  =========  =========  =========  =========  =========  =========
setup WNS                                  -305.3     -310.4     -217.2     -446.3     -79.5      -81.6
setup TNS                                  -74,246    -35,044    -25,121    -56,815    -1,977     -4,478
violating among the 1,000 worst            895        not kept   508        665        117        201
reduction adders, first stage              -288.0     met        -76.0      -31.1      -11.3      9.2
reduction adders, second and third stages  -189.3     -62.7      -71.2      -124.8     37.4       19.7
adder results into operand registers                  -310.4     -217.2     -206.2     -50.4      -53.6
``u_reduction.u_rsqrt``                    -143.6     -97.3      -119.7     -7.5       19.9       57.0
``u_result_collect.column_ss``             419.4                            456.4                 411.4
``u_port_strip.lat_data`` registers        -157.0     -5.7       met        192.5      met        147.0
``u_port_strip.act_ready_q``               -87.0      -81.8      1.1        28.6       -67.1      52.0
``u_output_packer.head_data``              -122.8     -108.6     -142.7     -446.3     -79.5      met
``u_output_packer`` queue entries          15.1                  10.3       -45.8      -32.8      -81.6
``u_rotary.g_assembly``                    -40.0      -33.0      3.7        -12.5      -10.8      -37.2
``u_register_file.u_gemv1_beats``          -40.7                 -118.2     -26.6      9.6        47.1
``lat_valid``                              3.0                   27.6       met        18.2       -5.7
``scan_out[33..35]``                       -305.3     met        met        met        met        met
=========================================  =========  =========  =========  =========  =========  =========

The ``column_ss`` miss of -162.0 ps in run 2 above rested on the CI
placement's view of the slices' outputs. On the views of the placed slice
it has over 400 ps to spare.

What is left
------------

* Run 7 misses the -42 ps target by 40 ps. Its worst group is the output
  queue's entries at -81.6 ps, on the append data, from the decode of the
  taken command's operation (``take_op``) through about 300 ps of wire to
  entries spread along the spine. It was met in
  runs B and 4, and its figure follows the queue's place.
* The adders' results reach the next operand registers at -53.6 ps
  (``first_later_a``) and -41.1 ps (``half_b``), through the near path's
  shift and the merge, and about 100 ps of wire between the adders.
* ``u_rotary.g_assembly`` (-37.2 ps) and ``lat_valid`` (-5.7 ps) move by
  30 to 50 ps between runs with no change of their RTL, so a single run
  does not settle a group within that range.
* The target of ``abc -D 833`` in the tile's synthesis stays. A target
  that leaves room for the clock-to-output, setup and uncertainty would
  let the mapper keep shallow forms without ``keep``.

A latent port at full rate would need ``lat_ready`` at the 256
``lat_data`` enables. In run 4 the pin reaches the port register block at
551.6 ps, against a required time of about 775 ps at the data flops, so
about 225 ps would remain for an OR with the valid flop, a fan-out tree
over 256 flops and the enable multiplexer. In run 5 the same tree and
multiplexer, driven from ``lat_valid_q`` inside the block, take 521 ps
after the flop's output. The full rate would miss its 330 ps input budget
by about 300 ps, so the port stays at one beat every two cycles.

What was not checked
--------------------

Hold, the fast corner, shift mode and routing were not run. The
floorplan and scan check after placement reported the same four failures
as before in every run. The equality of the two adder forms rests on the
numerics benches and the random comparison, with no formal proof. The
mutant and coverage checks were not run on the new RTL.

Round 3: write select, adder loop and assertions
================================================

This is the last round of RTL changes before the freeze. Every run below
is ``make tile-place`` with three threads on the views that the slice's
second pass wrote, func mode at SS with ideal clocks, read from
``place_func.txt``, ``place_func_endpoints.rpt`` and ``report_checks`` on
the placed database. Run C places the RTL of 5ec41c5. Runs 8 to 10 place
the changed RTL with the flow scripts of 5ec41c5, so that only the RTL
differs from run C. The ``scan_in`` pins of slices 3, 6 and 7 are left out
of the figures, since the flow's pin sides are being changed for them.

Cause and fix
-------------

Head write select. In run C the rotary unit's ``state`` reached the
select of the head register's 256 data multiplexers through six buffers
and about 500 ps of wire (-115.4 ps). The rotary unit now announces each
write a cycle ahead from a flop (``write_next``), and the packer registers
the announcement beside the head register (``rotary_write``), which
selects the head's data, clears its raw flag and opens its clock gate. A
data beat is written in the same cycle as before. The scale beat of a
rotary record passes through a new state ``SCALE`` and is written one
cycle later. The write is always granted, so the grant is gone.

Rotary unit. ``state`` also selected the 768 copy multiplexers and moved
the token, which put ``token`` at -73.5 ps. Two flops, ``waiting`` and
``writing``, now mirror WAIT and WRITE and take these loads. The rounded
pair is registered once more before it spreads over the sixteen pair
registers of the assembly, and the last pair is still assembled in the
step before the write. The exponent's sum is registered a step before the
choice of exponent and shift, in step 22, and the choice moves to step 23.

Adder loop. ``first_later_a`` took the second adder's result through
about 250 ps of wire to the first adder's input (-97.1 ps). The second
adder now adds the total to epsilon itself, in the same cycle 11, so its
result returns to its own input. The first half waits in a register of its
own, and epsilon and the total have their own operand registers, so that
the registers on each input still hold values in different cycles modulo
4. The loop keeps its 24 cycles and the order of the additions.

Output queue. The queue entries' data (-49.2 ps) came from the decode of
the taken command's operation, which selected between the data beat and
the scale beat. A scale beat never meets a data beat, so the scale beat's
pending flop alone now selects, and an assertion checks that they never
meet.

Port pop. With the write select gone, run 9's worst top paths ran from
the port strip's ``lat_valid_q`` to the packer and back: the port's pop
also reloaded the head, so it reached the 13 read selects, the count and
the head's data (-104.0 ps), and the gate that formed the pop was shared
with the port's own next valid (-42.8 ps). The head is now loaded only
while it is empty, so a pop only clears the head's flags and the next
entry moves in a cycle later, when the port is full anyway. The port reads
``head_offered``, a flop equal to ``head_valid && !head_raw``, and the
packer forms the pop from ``lat_empty``, so the two share no gate.

Assertions from all-ones flops. Sign-off's gatesim starts every flop at
one. Its runs of the slice's second pass stopped at time 0 on
``credits_bounded`` in all 24 runs from ones, on the synthesized and the
final netlist, while every run from a random start passed. The top's
assertions were disabled only by the synchronized reset, itself a flop.
Each module with assertions (sequencer, reduction, output packer,
activation broadcast, weight distributor) now has a flag
``awaiting_reset`` that the first reset clears and nothing sets. A start
from all ones sets it, so no check judges state that no reset has
written, and after a reset the checks are as before.

Slice names. The slice's changes are in ``slice_rtl_names``.

What was run
------------

* ``bash tb/run_bench.sh`` on each step: 12 passed, 0 failed, with
  ``FIGURE macs_per_cycle 256.00``, ``FIGURE gemv2_macs_per_cycle 256.00``
  and ``FIGURE rms_latency_cycles 24``. On the final RTL the numerics run
  takes 947 and 845 cycles in two of its jobs where it took 938 and 835,
  and two_jobs 3,016 cycles in its first job where it took 3,006, from the
  scale beat's extra cycle and the head's later reload. The workload keeps
  its 6,631 cycles.
* ``tests/unit/top/run_smoke.sh``: 12 passed, 0 failed.
* ``signoff run signoff/tile.toml --only lock,design,bench``: lock, design
  and bench pass, ``bench_rms_latency_cycles=24``.
* A run of the bench outside the repository, built with every variable
  starting at one and the slices' assertions taken out as in a slice
  netlist (b1, workload, core_reset and two_jobs, from ones and from
  random values): every run passed. With the slices' assertions in, the
  same run stops at time 0 on ``readback_alone`` in the latent store.
* ``make tile-place`` four times (runs C, 8, 9 and 10). Run 8 has the
  write select, the adder loop, the assertions and the packed arrays, run
  9 adds the ``waiting`` and ``writing`` flops, the append select, the
  rounded pair's register and epsilon's own register, and run 10 the port
  pop and the exponent's sum.

Result
------

Worst slack of each endpoint group in ps, and ``met`` where the group has
no violating endpoint among the 1,000 worst.

=========================================  =========  =========  =========  =========
Endpoint group                             Run C      Run 8      Run 9      Run 10
=========================================  =========  =========  =========  =========
setup WNS, without slice ``scan_in``       -115.4     -61.0      -104.0     -213.6
setup TNS, with slice ``scan_in``          -9,306     -11,012    -2,587     -4,190
violating among the 1,000 worst            238        553        53         35
``u_output_packer.head_data``              -115.4     -39.7      -91.3      -213.6
``u_output_packer.read_select``, count     met        met        -104.0     met
``u_output_packer`` queue entries          -49.1      -48.6      met        met
``u_reduction.first_later_a``              -97.2      removed    removed    removed
``u_reduction`` later operand registers    met        -26.6      -5.1       met
``u_rotary.token``                         -73.5      met        met        met
``u_rotary.g_assembly``                    -7.7       -61.0      met        met
``u_rotary.shift``                         met        met        -31.6      met
``u_rotary.beat``                          met        met        met        -30.3
``u_port_strip.lat_valid_q``               met        met        -42.8      met
``u_port_strip.act_ready_q``               met        met        -41.6      met
latent out (``lat_data`` ports)            21.2       -23.5      -18.9      -10.4
slice ``scan_in`` pins (3, 6, 7)           -143.2     -140.1     -144.6     -141.6
=========================================  =========  =========  =========  =========

The latent out paths run from the port registers, which the flow places in
a fixed block, straight to the pins, and none of this round's changes
touched them. Like ``act_ready_q``, which is also unchanged, they move by
20 to 45 ps between placements.

What is left
------------

* No run meets the target of -42 ps. Run 10 misses it by 172 ps, on the
  head's data (-213.6 ps). Its worst path starts at ``rotary_write``,
  the flop beside the head, and crosses about 600 ps of wire and buffers,
  because in this placement the 256 head flops are spread between the
  spine and the port strip. One flop cannot be beside all of them. Copies
  of the select for groups of head bits would need a form that synthesis
  does not merge, since Yosys merges flops with the same inputs, ``keep``
  on the wire included. In run 9 the same select met and the head's worst
  path was the read select's.
* ``u_rotary.beat`` (-30.3 ps) is the copy multiplexers' select from
  ``waiting``, a flop with 768 loads. The copy could take a cycle of its
  own, since the cos/sin word arrives before the first step.
* Each change was placed once, and groups move by 30 to 50 ps between
  placements, so single figures do not separate the changes below that
  range.
* The runs with the working tree's flow scripts were not completed, so
  this round's RTL has not been placed with the new pin sides.

What was not checked
--------------------

Hold, the fast corner, shift mode and routing were not run. Sign-off's
gatesim was not run on the new RTL, so its runs from ones are judged only
by the bench run above. The tile's own gatesim simulates the slices as RTL,
and the slices' assertions are disabled by the slice's registered reset in
the same way, so that run will stop at time 0 until the slice's assertions
get the same flag. The mutant and coverage checks were not run. The
placement with the flow scripts of the working tree stopped in the flow
with ``scan_en has no single port buffer``, and was not repeated.
