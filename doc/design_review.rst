=====================
Design review record
=====================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. Each finding below comes with the case that
fails without its fix. A second reading of the plan against the
requirements added R9 to R11. R12 and R13 come from the first synthesis,
which changed the architecture, and were worked through in the same way.
R14 to R16 come from a review of the outline change, which took the slice
from 1.25:1 to the requirements' 1.5:1 and kept the tile at 2:1 with a
taller spine and port strip. Its reader had the requirements, the plan and
this repository's specification, and worked the change against the budgets
that held before it.

A finding is of high severity when a target is missed without its fix, of
medium severity when the design works only with a change that the plan did
not foresee, and of low severity when a limit is set wrong but the design
is not at risk. R1 to R13 are of medium severity.

The last columns name the test or run that covers the finding and what it
gave. An entry that says "open" has no covering result yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The SRAM pins lie on one 84 um side. Turned to face the spine, the
       six macros need 420 um of edge against the slice's 160. Upright,
       each pin side faces the back of the next macro.
     - medium
     - The macros stand upright in three mirrored pairs whose pin sides
       face a shared 12 um channel, read data toward the spine. The SRAM
       clock comes from an early branch of the tree.
     - slice floorplan run (macro legality, orientation and channel
       checks); hold at FF after the clock tree
     - floorplan check passes orientation, pairs and channels; the slice's
       first full pass (``runs/slice_first_pass.rst``) holds at +2.1 ps at
       worst over every endpoint and corner, and the 50 ps SRAM input
       margin is not yet measured on its own
   * - R2
     - Priced at one rate, the plan's first RMS loop took 25 cycles
       against a fixed 24, because it priced a multiply-add faster than an
       add.
     - medium
     - Each slice scales its sum of squares by 1/N before its port
       register, and the seed table returns 1.5 y0 and 0.5 y0^3, so the
       Newton step is one multiply and one subtract. The loop is 19
       cycles.
     - SVA assertion on the loop's ports in the top; ``RMS_LATENCY`` read
       by the testbench's workload run; model test of the rsqrt accuracy
     - assertion holds; ``RMS_LATENCY`` reads 24 in every bench run since
       the three-cycle adds; rsqrt error 2^-15.4
   * - R3
     - KV output sent through the activation broadcast would stall GEMV1
       for 512 cycles at B = 8.
     - medium
     - KV read-back goes from the slices' ``res_`` ports to the output
       packer. The broadcast serves GEMV2 alone.
     - testbench workload run (full output check and the MAC rate)
     - workload run passes with every record checked, 256 MACs a cycle
   * - R4
     - cos/sin beats sent after each rotary row group leave the MACs idle
       for 128 cycles a job at B = 8.
     - medium
     - cos/sin beats come at the head of the job, while the first weight
       tile loads, and wait in the latent stores.
     - testbench workload run
     - workload run passes, 256 MACs a cycle across the rotary row groups
   * - R5
     - Normalizing at read-back with the raw exponent loses a bit in about
       40% of blocks. With m = 0.75 and a largest INT8 of 64, the block
       gives 48 at E + f where MX gives 96 at E + f - 1.
     - medium
     - A normalization pass requantizes each latent in place, with the
       exponent chosen from the normalized block over the slices.
     - model unit tests; the ``lower_exponent`` job of the testbench run
       ``numerics``
     - model tests pass; the job passes with 14 of 16 blocks lowered
   * - R6
     - With a synchronous reset behind a two-stage synchronizer, the
       ports accept three beats while ``rst_n`` is already low.
     - medium
     - Synchronizers assert at once. ``wgt_ready``, ``act_ready`` and
       ``lat_valid`` are gated by ``rst_n`` and the synchronizer's output
       at the port, and ``reg_ack`` by ``mrst_n`` and its synchronizer's
       output. The clock gates open during reset.
     - testbench runs ``core_reset`` and ``management_reset`` with an
       always-on port check and short reset pulses
       (``runs/tile_reset_pulse.rst``)
     - both reset runs pass on ed1e26e; the pulse check fails on the
       RTL before it, which took 2 beats a stream in a 0.4-period pulse
   * - R7
     - With the port strip's M4 and M6 kept free for the ECO, M2 alone
       carries about 250 east-west wires and is 99% full.
     - medium
     - The base routes the strip on M4 and M6. The ECO rips those wires up
       and reuses the tracks. Only room for cells is reserved.
     - tile global route; rev2 placement-stage timing run
     - open: the first routed pass, on a 15 um strip, left 1,095 of
       global route overflow over the port register block
       (``runs/tile_first_route.rst``); on the 25 um strip the route
       probe leaves 2, and no rev2 run is on the current RTL
   * - R8
     - Clock gates whose SE is held at 1 in shift pass no edge in OpenSTA,
       so the flow repairs no hold on most scan hops.
     - medium
     - SE is tied to ``scan_en`` alone. The flow's constraints leave
       ``scan_en`` and ``test_mode`` free, and sign-off holds them by case
       analysis.
     - shift-mode hold in the flow's reports and in sign-off; scan shift
       simulation
     - slice: sign-off's shift-mode hold is +2.1 ps at FF on the first
       full pass, and the scan shift simulation returns every bit of the
       four chains of the stitched netlist and of the first pass's final
       netlist; tile: the scan shift simulation returns every bit of
       the final netlist's chains on the first routed pass, and
       sign-off's hold at the tile is missed on that pass
   * - R9
     - At B = 8 in GEMV2 two slices send the query operand in every
       cycle, and a row group's results need all eight ``res_`` ports at
       once. Sharing the ports would stop the broadcast for 8 cycles in
       each tile, or lose data.
     - medium
     - Each slice has a separate read-back output (``res_rdb_data`` and
       ``res_rdb_scale``) for GEMV2 operands. ``res_`` carries results.
       The MAC rate of GEMV2 is measured too, across row group ends.
     - testbench workload run (``GEMV2_BEATS`` over ``GEMV2_CYCLES``)
     - workload run gives 256 MACs a cycle in GEMV2
   * - R10
     - Checked against the base revision's port delays, a ``wgt_data``
       path of 420 ps from pin to register passes at 330 ps and fails by
       52 ps with the revised router's 440 ps.
     - medium
     - The port revision gets its own sign-off configuration with a
       frozen table and targets of 440 ps for ``wgt_`` inputs and 450 ps
       for ``lat_`` outputs, all other limits kept.
     - rev2 placement-stage timing run; rev2 sign-off once the ECO exists
     - open
   * - R11
     - The plan did not say which key elements form a rotary pair. With
       pairs (i, i+32), slice 0 would need cos/sin pairs 0 to 3 and the
       first row group's results held for four tiles, with no storage for
       them.
     - medium
     - Pair p is key elements 2p and 2p+1, so each pair lies in one row
       group and one slice. Slice s keeps pairs 2s, 2s+1, 16+2s and 17+2s.
     - model rotary tests; testbench workload run (rotary records)
     - model tests and the workload run pass
   * - R12
     - Built in parallel, each slice's sum of squares took five FP32
       multipliers and four adders, about 28,000 cells, for work done once
       per row group. Shared instead, one unit takes four cycles a token,
       and at B = 6 with one-block row groups it has no spare cycle before
       the next row group overwrites the accumulators.
     - medium
     - Two multipliers and one adder work through a token every four
       cycles in the specification's order. The top shares three adders
       for its tree in the same way. An assertion checks that no read finds
       a token already overwritten.
     - slice unit bench ``b6_back_to_back``; assertion in every bench run
     - passes; no tile bench case has one-block row groups at B = 6, so
       that corner rests on the slice unit bench alone
   * - R13
     - With the shared adders the RMS loop takes 23 of its 24 cycles, so
       one added register anywhere on the loop breaks the limit.
     - medium
     - The stage table is kept in the specification, and the assertion
       checks every token at the slice ports.
     - assertion in the top; ``RMS_LATENCY`` in the bench
     - 24 cycles in every run, with no margin
   * - R14
     - With each north bus over a third of the edge, the die's growth from
       812 to 888 um moves the east third 76 um further east.
       ``lat_data[255]`` then lies 389 um from the port register block at
       x = 495 um instead of 313 um. The fourth placement met latent out by
       +2.1 ps at 313 um (``runs/tile_third_placement.rst``), and the
       extra 76 um costs 50 to 70 ps. Moving the block only trades the
       miss between the base and the revision.
     - high
     - Each north bus spans what its pin count and pitch need. The ``act_``
       and ``lat_`` spans lie side by side beside the port register block,
       so that the frozen port flops reach both pin orders. The revision's
       placement-stage timing is run again on the new outline before the
       base is routed.
     - rev2 placement-stage timing on the new outline; base and rev2 port
       budgets at sign-off; floorplan check items ``ports/north_order``,
       ``ports/shared_span``, ``ports/pitch`` and ``ports/lat_middle``
     - open: neither revision is placed on the new outline yet
   * - R15
     - Sharing the IR budget out again would not make the tile pass. The
       tile reads 3.44% against 2%. Sign-off draws each slice's whole
       current at one node at its centre, and those nodes read 0.676 V
       while the cells beside the slices read 0.696 to 0.699 V
       (``runs/whole_signoff.rst``). Almost all of the figure is the
       node's own path, which the slice's 0.53% already counts.
     - medium
     - The shares stay at 1% in a slice and 2% at the tile, taken at the
       slices' M6 supply pins. The grid over the slices is shown sound
       there from sign-off's own voltage map. What remains of the single
       node is listed as a fault of the command, and the IR share script
       checks the drop at the supply pins.
     - the tile's sign-off ``ir`` check with its voltage map; the IR share
       script (``scripts/ir_share.py``)
     - open: the drop at the supply pins is not yet measured apart from
       the centre nodes
   * - R16
     - A slice that grows 1.5% snaps to 214.3 x 141.5 um (30,315 um2,
       within its goal of 30,500). Four such slices make the tile 895 um
       wide, and 2:1 then gives 400,550 um2, over a tile goal of 400,000.
       The spine and strip were planned at 155 um, where two slice rows in
       a 444 um die leave 161 um.
     - low
     - The tile's goal is 402,000 um2, derived from the slice's. The spine
       and the port strip share about 160 um.
     - the ``die_area_um2`` goals at sign-off at both levels; floorplan
       check item ``aspect`` at both levels
     - open: the floorplan check passes the slice's floorplan on the new
       outline at 1.514:1 (212.54 x 140.40 um), and no tile on the new
       outline and no sign-off of either goal has run

Two points of the plan were checked and held: the capacity of the weight
buffers (231 of 256 words) and of the latent stores (504 of 512 words at
B = 12), and the balance of weight load and compute at B = 8 (1,792 cycles
each for a GEMV1 tile and 1,536 for a GEMV2 tile).

For the outline change, three points were checked and held: the RMS loop's
longest wire hops still take one cycle each with repeaters on the wider
tile, the demand on the strip and the channels does not grow with the
width, and the port revision's 887 added, resized and moved cells on the
slice's views (``runs/tile_rev2_placement.rst``) stay under 2,000.
