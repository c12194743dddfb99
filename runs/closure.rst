=======================
Closure: burn-down
=======================

This record follows each class of sign-off miss from one whole pass to
the next, with the count and worst figure of each pass and what was
changed in between. Its first column is the whole sign-off of the RTL of
e42526a (``whole_signoff``): the slice's fourth pass and the tile's
second routed pass. A pass that was not judged whole shows the stage at
which its figure was read.

Slice
=====

==============  ===================================  ===================================  ==========================================
Class           Fourth pass (whole run)              Sixth pass (whole run)               Changed
==============  ===================================  ===================================  ==========================================
outline         193.5 x 153.9 um, 1.26:1             212.544 x 140.400 um, 1.51:1         aspect 1.5, outline frozen (``outline``)
rtl             1,036 registers and 12 SRAM          pass (whole run)                     register arrays mapped before the memory
                inputs unproved                                                           passes, ``-keepdc`` (``slice_rtl_check``)
keep-outs       71 cells in SRAM halos (global       0 in each halo                       halos as hard placement blockages, pin
                placement)                                                                side's width on both sides, CI's placement
                                                                                          legalized
setup, SS       -9.2 ps, 1 endpoint                  -58.5 ps, 60 endpoints               repair stage after routing, not yet run
                                                                                          to the end
hold, FF        -0.2 ps, 1 endpoint                  -5.6 ps, 19 endpoints                repair stage after routing
slew            90 pins, worst 0.401 ns (SE pins)    72 pins, worst 0.365 ns, no SE pin   ``scan_en`` rebuilt by place in groups of
                                                                                          16, 20 ps slew margin
clock pin slew  pass                                 82.7 ps on 11 pins (TT)              open
port buffer     ``scan_in[0]`` unbuffered            all four ``scan_in`` buffered        buffer at the pin when stitched
==============  ===================================  ===================================  ==========================================

The repair stage on the sixth pass (``slice_repair_stage``) read, before
routing, setup +5.2 ps at SS, hold +10.0 ps at FF, no slew or capacitance
miss and no clock pin over its limit (four leaf nets split). Its route has
not yet finished, so these are not sign-off's figures and the table keeps
the sixth pass.

The repair stage then ran on the sixth pass twice, and the second
repaired route was judged whole (``slice_repair_stage``):

==============  ===================================  ==========================================
Class           Sixth pass, repaired (whole run)     Changed
==============  ===================================  ==========================================
setup, SS       -34.2 ps, 16 endpoints               repair on sign-off's parasitics, routed
                                                     guides given back to the route
hold, FF        -17.6 ps, 2 endpoints                as above
slew            pass                                 repair stage
clock pin slew  pass                                 slow leaf nets split by a driver copy
LVS             pass                                 covered wire ends added to the GDS
routing, DRC    pass                                 database written before extraction
==============  ===================================  ==========================================

The slice was then built again, and a threshold voltage swap on
sign-off's parasitics of the repaired route followed the repair stage
(``slice_swap_stage``). Its whole run:

==============  ===================================  ==========================================
Class           Rebuilt and swapped (whole run)      Changed
==============  ===================================  ==========================================
setup, SS       +1.2 ps, met                         250 cells swapped, none rerouted
hold, FF        -6.2 ps, 1 endpoint                  swap, with clock drivers moved; the hold
                                                     stage's buffer did not route clean
slew            15 pins at 0.3217 ns at FF           new on this route; the swap's faster
                                                     driver left them 1.7 ps over, and the
                                                     hold stage's split did not route clean
LVS             pass                                 fill taken out and placed again
==============  ===================================  ==========================================

The swap stage then compared names literally, moved every clock cell of
the last hold miss and slowed the loads of the slow net, and the whole
run passed (``slice_swap_stage``):

==============  ===================================  ==========================================
Class           Swap mended (whole run)              Changed
==============  ===================================  ==========================================
setup, SS       +2.6 ps, met                         320 cells swapped, none rerouted
hold, FF        +6.0 ps, met                         capture and launch clock cells moved
slew            worst 0.3179 ns at FF, met           36 loads of the slow net made slower
verdict         SIGNOFF PASS                         pending rows removed, run recorded
==============  ===================================  ==========================================

The fifth pass ran on the synthesis of 8033556 with the new outline and
stopped at global route (setup -13.0 ps, hold -1.9 ps in func), since the
synthesis fix changed the netlist.

Tile
====

==============  ===================================  ===================================  ==========================================
Class           Second routed pass (whole run)       Third routed pass                    Changed
==============  ===================================  ===================================  ==========================================
outline         812 x 405 um, 2.00:1 on 1.26:1       888.14 x 444.15 um, 2.00:1           spine from the aspect ratio, 30 um strip
                slices                                                                    (``outline``)
macros          LEF of 69d90cd, FAIL                 laid out on the sixth pass's LEF     new pass
setup, SS       -288.7 ps, 665 endpoints             -113.9 ps at placement (func,        GR repair margins, repair stage after
                                                     final slice views)                   routing
hold, FF        -93.7 ps, 1,456 endpoints            +9.7 ps at the tree                  designed trunk, chains by branch
                                                                                          (``tile_clock_tree``)
port skew       158.6 ps, 207 registers              22.8 ps, 0 registers at the tree     strip branches of the trunk
global route    0 overflow                           706 overflow in 255 gcells at the    slices lifted one row off the gcell
                                                     slices' pin rows; 0 at the probe     rows
IR              3.44% (one node a slice)             1.61% at the slices' pins (replay)   6 um M8/M9 mesh, bump sources
                                                                                          (``tile_ir``)
slew            479 pins, worst 1.023 ns             not read yet                         slice views carry 320 ps, GR slew margin
port buffer     ``scan_out[35]`` unbuffered          buffered at placement                buffer at the pin after stitching
==============  ===================================  ===================================  ==========================================

The fourth pass took the third pass's lifted placement through the tree,
global route and detailed route, and sign-off judged it whole
(``tile_fourth_pass``).

==============  ===================================  ==========================================
Class           Fourth pass (whole run)              Changed
==============  ===================================  ==========================================
macros          pass                                 laid out on the sixth pass's views
setup, SS       -134.6 ps, 80 endpoints (operand     scan inputs cut in func, second slew
                select of the reduction)             repair after setup repair
hold, FF        -42.6 ps, 1,041 endpoints            no repair after routing yet
slew            44 pins, worst 0.443 ns              as above
global route    0 overflow                           slices lifted one row
LVS             clean                                none
==============  ===================================  ==========================================

The fifth pass kept the fourth pass's floorplan and changed synthesis
and placement (``tile_fifth_pass``). Its figures are the flow's, read
with sign-off's own parasitics of the routed database at the start of
the repair stage, since its whole run has not been made.

==============  ===================================  ==========================================
Class           Fifth pass (repair stage, before)    Changed
==============  ===================================  ==========================================
setup, SS       -11.9 ps                             register copies kept through synthesis,
                                                     wide trees rebuilt after the gate pull
hold            -27.3 ps at FF, -9.2 ps at TT        repair stage after routing at all corners
slew            51 slew and capacitance misses       repair stage after routing
router          144 Rect Only on the trunk's M5      trunk rule doubles width on M6 and M7 only
==============  ===================================  ==========================================

The fifth pass's repair stage then ran again with its causes fixed
(``tile_fifth_repair``), judged by a sign-off run of some checks only:

==============  ===================================  ==========================================
Class           Fifth pass, repaired (partial run)   Changed
==============  ===================================  ==========================================
setup, SS       +11.5 ps                             enable's OR pulled onto its path
hold, FF        +5.5 ps                              repair hold margin 15 ps
slew            16 pins, worst 0.426 ns              not mended, crossings stay on M3
LVS             pass                                 covered wire ends added to the GDS
==============  ===================================  ==========================================

The sixth pass, on the mended RTL, was routed again whole after its
repair and swapped on sign-off's parasitics (``tile_sixth_pass``), and
its whole run was killed after its power check:

==============  ===================================  ==========================================
Class           Sixth pass, swapped (killed run)     Changed
==============  ===================================  ==========================================
setup, SS       +8.2 ps                              swap, 42 cells faster
hold, FF        +5.4 ps                              swap, with capture and launch clock cells
slew            6 pins, worst 0.406 ns               not mended, wire repeaters on long nets
router          0                                    every net routed again after the repair
crossings       pass                                 reset entry for the management reset
clocks          skew 56.0 ps, pin slew 66.9 ps       every clock net routed again after the repair
==============  ===================================  ==========================================

The mend stage then ran on the swapped sixth pass (``tile_mend``), and
its whole run ended with routing and levels passed:

==============  ===================================  ==========================================
Class           Sixth pass, mended (whole run)       Changed
==============  ===================================  ==========================================
setup, SS       +6.5 ps                              strip clock moved later, hold swaps
hold, FF        +5.4 ps                              hold swaps after the mend's route
slew            0 pins, worst 0.3127 ns              six crossing nets routed on M7
DRC             6 markers of M6.W.3                  first judged since the trunk's M6 rule
LVS             clean                                none
clocks          skew within; pin slew 66.9 ps on 13  strip branch cells a flavor slower; column
                pins of columns 0, 1, 3              leaves left after a split made them late
==============  ===================================  ==========================================

The trim stage then ran on the mended pass (``tile_trim``), and its
whole run ended with DRC clean:

==============  ===================================  ==========================================
Class           Sixth pass, trimmed (whole run)      Changed
==============  ===================================  ==========================================
setup, SS       +4.5 ps                              trunk routed again, hold and clock swaps
hold, FF        +5.5 ps                              hold swaps after the trim's route
slew            0 pins                               none
DRC             0                                    three trunk nets on three times the width
LVS             clean                                none
clocks          pin slew 52.2 ps; port skew 55.9 ps  leaf drivers moved to their registers; the
                                                     strip's branch routed again came earlier
flat timing     -68.1 ps setup at SS (mended pass)   not changed, slice views read too fast
==============  ===================================  ==========================================

The tune stage then ran on the trimmed pass (``tile_tune``), against
slice views written from sign-off's parasitics:

==============  ===================================  ==========================================
Class           Sixth pass, tuned (whole run)        Changed
==============  ===================================  ==========================================
setup, SS       +8.1 ps                              two gates' clocks delayed, setup swaps
hold, FF        +6.0 ps                              29 input paths delayed
slew            0 pins                               none
DRC             0                                    none
LVS             clean                                none
clocks          pin slew 52.2 ps, port skew 29.1 ps  strip branch cells slower, input delay
flat timing     setup +2.6 ps, hold +0.004 ps        slice views from sign-off's parasitics
==============  ===================================  ==========================================

What is still open
==================

The slice is signed off. The tile's tuned sixth pass passes every
sign-off check but IR, whose figure (3.08%, estimate) is a ``tool:`` row
in ``signoff/pending``. Its whole run ended SIGNOFF FAIL only on the
stale row of the port register skew, which is removed.
