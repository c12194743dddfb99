===================================
Tile: fifth pass, copies kept apart
===================================

What was run
============

``make build/tile/base/5_route.odb`` from synthesis, on the slice views
of the sixth pass, with the RTL and flow of 1b45b50 (4 threads to global
route, 8 for detailed route). The fourth pass is kept beside it for
comparison.

Cause
=====

The fourth pass's sign-off left two classes of setup misses and most of
its hold misses.

::

    fail setup/func/SS: -0.13457 ns, u_result_collect.column_ss_valid_reg/QN to
         u_reduction.first_column_a[18]_reg/D; 80 of 32760 endpoints miss
    slack -0.054484  u_weight_distributor.half_data[283]_reg/QN to
         u_weight_distributor.g_column[3].data[27]_reg/D
    fail hold/func/FF: -0.042608 ns, u_weight_distributor.half_scale[14]_reg/QN to
         u_weight_distributor.g_column[0].scale[6]_reg/D

The first class came from the placement script's order. It rebuilt the
operand select's wide buffer tree for the places that global placement
gave the select's gates, beside the slices' sums, and only then moved
those gates onto their registers at the reduction. The tree therefore
ran from the select register at x = 430 um out to x = 644 um and back,
and repair added a chain of buffers on top: 21 levels from the select to
the operand registers, whose own places span only x = 376 to 610 um.

The second class came from synthesis. The spine fan-outs and the weight
distributor register each value twice, once for the west half and once
for the east, and again once per column, so that no flop drives across
the spine. The copies are equal, and synthesis merged each pair into
one flop:

=========================================  ==========  ==========
Register                                   RTL flops   Netlist
=========================================  ==========  ==========
``u_weight_distributor.half_data``         512         256
``u_command_fanout.half_data``             178         89
``u_command_fanout.column_data``           356         89
``u_scale_fanout.column_data``             112         28
=========================================  ==========  ==========

One half register at x = 47 um thus drove column 3's register at x =
694 um, and hold at the far columns met the skew across the whole
spine.

Fix
===

* The RTL marks the copies keep (``runs/rtl_freeze.rst``), and synthesis
  gives that attribute to the flops behind each kept wire, since keep on
  a wire does not stop ``opt_merge``. The netlist now has every copy of
  the table above. Two single-bit pairs, ``half_valid`` and
  ``half_buffer`` of the weight distributor, are still merged, since each
  is one two-bit flop cell in the elaborated RTL.
* The placement script pulls gates onto their registers first, and then
  rebuilds the wide trees from the new places. Only two trees stayed wide
  enough to rebuild, against four before.
* The tile's bench on the changed RTL passes with the same figures (6,631
  cycles, 256 MACs a cycle in both GEMV phases, RMS loop of 24 cycles).

Results
=======

=============================  ========================  ========================
Figure                         Fourth pass               Fifth pass
=============================  ========================  ========================
flops after synthesis          not kept                  15,547
func setup, placement          -113.9 ps (TNS -4,282.4)  -45.0 ps (TNS -49.7)
func setup, tree               -164.5 ps (TNS -6,380.6)  -119.9 ps (TNS -406.1)
insertion delay, SS mean       744.2 ps                  691.1 ps
register skew, SS              127.3 ps                  73.5 ps
port register skew, SS         17.6 ps                   19.4 ps
hold buffers at the tree       3,015                     3,468
func setup, global route       -221.8 ps (TNS -14,501)   -150.3 ps (TNS -561.7)
endpoints missing, global      not kept                  23
hold, global route             -59.8 ps                  -23.6 ps
global route overflow          0                         0
=============================  ========================  ========================

At global route the two worst endpoints are the enables of the result
collector's cloned clock gates on the east columns, which take the
slices' result valid from slice 0 (-150.3 and -84.1 ps). On the fourth
pass the same endpoints read -107.0 ps at global route and +20.6 ps at
sign-off. The other 21 are the reduction's column operand registers, at
-23.7 ps or better.

Detailed route
==============

Six iterations on 8 threads took 51 minutes at a peak of 14.0 GB, and
left 144 of the router's own violations, every one ``Rect Only`` on M5:

::

    [INFO DRT-0199]   Number of violations = 23259.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 144.     (iteration 6)
    tile detailed route: 144 DRC violations left

All of them lie on the 22 clock trunk nets, whose non-default rule
doubles width and spacing on M5 to M7. On M5 each via landing leaves a
notch that the router cannot mend, and sign-off's routing check reported
the same markers on the fourth pass (``Rect Only`` on
``clk_strip_branch_0``). The repair stage now moves the trunk nets to a
rule that doubles the width on M6 and M7 only, keeps double spacing on
M5 to M7, and routes them again with the touched nets. The tree stage
still builds the trunk with the old rule, so a rebuild from scratch
comes to the same result through the repair stage.

Repair after routing
====================

``make tile-eco`` read the final database of the route and sign-off's
own parasitics of it, at all three corners, since sign-off's hold misses
on the fourth pass were at TT and SS as well as at FF.

::

    eco: before, SS func, setup WNS -11.9 ps, hold WNS -5.1 ps
    eco: before, TT func, setup WNS 97.2 ps, hold WNS -9.2 ps
    eco: before, FF func, setup WNS 130.2 ps, hold WNS -27.3 ps
    eco: before, 51 slew and capacitance violations
    eco: repaired, SS func, setup WNS -30.0 ps, hold WNS 20.5 ps
    eco: repaired, FF func, setup WNS 130.2 ps, hold WNS 10.0 ps
    eco: repaired, 17 slew and capacitance violations
    eco: 912 cells new, moved or resized, 1816 nets touched, wires taken off 905
    eco: 22 trunk nets on the M6 and M7 rule, wires taken off 22

The slew repair (57 buffers in 77 nets) took the one setup miss, the
enable of ``clone_1_u_result_collect.u_ss_gate`` from slice 0's result
valid, from -11.9 to -30.0 ps on placement estimates, and setup repair
found no move for it. Hold repair put in 298 buffers for 820 endpoints.

The make recipe for sign-off's parasitics runs ``signoff run --only
parasitics``, which went on to time both modes at every corner after the
SPEF was written. It was stopped after 25 minutes, and make then deleted
the slow corner's SPEF as a failed target. Sign-off extracts once and
writes the same file for each corner, so the TT file was copied back in
its place and the stage was resumed with the SPEF marked as made.

.. image:: tile_place_fifth.png
   :alt: placed tile of the fifth pass, the spine's logic as one block between slices 1, 2, 5 and 6

The placement keeps the spine's logic as one block at the centre, between
slices 1, 2, 5 and 6, and the rest of the spine at low density. The
picture shows cell density and does not tell the register copies apart.

Route after the repair
======================

The first attempt stopped in its second iteration at a pin without
access (``u_activation_broadcast.g_entry[5].entry[51]_reg/SI``), whose net
lost its wires for the next attempt. The second ran six iterations and
left 138 violations, none of them ``Rect Only``:

::

    [INFO DRT-0199]   Number of violations = 4045.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 138.    (iteration 6)
    Viol/Layer          M2     M3     V3     M6     M7
    CutSpcTbl            0      0      1      0      0
    Metal Spacing        0      1      0      0      0
    Short              103      2      0     24      7

Their 220 nets were taken off for a third attempt. A memory guard meant
to stop the slice's route matched this stage's script name too and
stopped the third attempt once, and make resumed it from the second
attempt's database.

The third attempt routed clean:

::

    [INFO DRT-0199]   Number of violations = 1772.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed, SS func, setup WNS -21.2 ps, hold WNS 15.8 ps
    eco: routed, FF func, setup WNS 122.0 ps, hold WNS -1.7 ps
    eco: routed, 22 slew and capacitance violations

Sign-off
========

``signoff run signoff/tile.toml -D variant=base -D views=build/slice/views
-j 12`` with every check but drc, mutants, coverage, gatesim, bench,
activity, power and ir, which were left out to fit the session. When this
record was written it had reported these:

::

    PASS  size, design, equiv, structure, rtl, crossings, placement
    FAIL  lvs          6 of 7 items passed, 2316 s
          fail gds/wires: 11 wires, vias or pins of the database are missing
          from the GDS: on M2 at 505.596 172.377 um, on M2 at 477.654 188.577 um ...

Later it reported these, and the table below gives their figures:

::

    PASS  grid, parasitics, corners, macros
    OPEN  slack        33 of 36 items passed, 4903 s
          fail setup/func/SS: -0.021168 ns (at least 0), u_slice_0/res_ss_valid to
               clone_1_u_result_collect.u_ss_gate.u_cell/ENA; 1 of 35044 endpoints miss
          fail hold/func/FF: -0.00166 ns (at least 0), u_result_collect.data[508]_reg/QN
               to u_rotary.cossin[508]_reg/D; 18 of 35080 endpoints miss
    OPEN  electrical   7 of 13 items passed, 4901 s
          fail slew/func/SS: 22 pins over; worst wire47714/A 0.4424 ns (at most 0.32)

The run read the pending rows of the fourth pass, since it started
before they were changed.

=====================  ==============================  ==============================
Figure                 Fourth pass (whole run)         Fifth pass (sign-off)
=====================  ==============================  ==============================
setup, SS, func        -134.6 ps, 80 endpoints         -21.2 ps, 1 endpoint
next worst setup       not kept                        +3.9 ps (``u_rotary.rows``)
hold, FF               -42.6 ps, 1,041 endpoints       -1.7 ps, 18 endpoints
slew over 0.32 ns      44 pins, worst 0.443 ns         22 pins, worst 0.442 ns
LVS                    clean                           11 shapes missing from the GDS
=====================  ==============================  ==============================

The one setup miss is the cloned clock gate's enable from slice 0's
result valid. The missing shapes sit at flop pins in the spine, where
the repair stage's route ended M2 wires with 3 nm segments after a via
(``VIA23 ( 505590 * ) ( 505593 * 0 )`` in the net into
``u_reduction.second_total[16]_reg/D``). The final DEF has 8 such
segments and the fourth pass's none; the GDS stream loses them. This
was read from the DEF and not traced further.

.. image:: tile_fifth_pass.png
   :alt: routed tile of the fifth pass, M7 across slices 5 and 6 toward the port strip

What is open
============

* The run had not reported clocks, routing, sdc, constrained, exceptions,
  levels and goals when this record was written, and drc, gatesim, power
  and ir were not run on this pass. ``signoff/pending`` takes the tile's
  slack, slew and LVS rows from the figures above, and keeps the clocks
  row of the second routed pass.
* The one setup miss after repair, the cloned clock gate's enable at
  -30.0 ps on placement estimates, has no move left in setup repair. On
  the fourth pass sign-off read the same endpoint 132 ps better than
  global route did (+101.1 against -31.2 ps).
* The tree stage still builds the trunk with the rule that doubles width
  on M5.
* Flat timing, the IR shares and the scan shift were not run on this
  pass.
