==========================================
Whole sign-off of both levels, first pass
==========================================

.. image:: slice_fourth_pass.png
   :alt: routed slice of the fourth pass, wires of M5 and M6 over the cells

What was run
============

The slice was rebuilt on the RTL of e42526a with the flow of 2a503fd
(``make slice-views SLICE_THREADS=12``). Its synthesis, placement, scan,
clock tree and global route had already run in ``build/slice`` on that
RTL, so make went on from the global route. This is the slice's fourth
pass. The tile's GDS of the second routed pass (``tile_second_route``)
was merged again with the fourth pass's slice GDS, and both levels were
then judged whole, side by side.

::

    make slice-signoff SLICE_THREADS=5
    make tile-signoff TILE_THREADS=10

Every check ran at both levels. The slice run took 30 minutes and the
tile run 79 minutes. The project's own scripts then ran on the results:
the scan shift at both levels on the final netlists, the four-state
reset simulation, the IR shares and flat timing on 8 threads. Timing is
func mode at SS with 5% derates and 25 ps of setup uncertainty, and
hold at FF, unless a row says otherwise.

Results
=======

::

    SIGNOFF OPEN slice (not signed off): 24 passed; open: rtl, slack, electrical, record
    SIGNOFF FAIL tile-base (not signed off): 22 passed; failed: macros, ir, drc; open: slack, clocks, electrical, levels, record

=========================================  ============================  ============================
Figure (sign-off unless named)             Slice, fourth pass            Tile, second routed pass
=========================================  ============================  ============================
cells at synthesis                         65,167                        52,738
setup WNS, func, SS                        -9.2 ps (1 endpoint)          -288.7 ps (665 endpoints)
setup WNS, func, TT and FF                 met                           -158.8 ps and -84.7 ps
output setup, func, SS                     met                           -49.5 ps (46 of 296 ports)
hold WNS, FF                               -0.2 ps (1 endpoint)          -93.7 ps (1,456 endpoints)
port register skew, SS                     31.7 ps                       158.6 ps (207 of 605)
clock pin slew, TT                         met                           99.2 ps on 58 pins
pins over the 0.32 ns slew limit, SS       90 (worst 0.401 ns)           479 (worst 1.023 ns)
ports without a buffer                     scan_in[0]                    scan_out[35]
router violations                          0                             1 (clock rule spacing)
DRC violations                             0 (64 of 320 windows)         0 (673 of 3,362 windows)
LVS (traced, no device deck)               clean                         clean
static IR drop, VDD and VSS (estimate)     0.53% and 0.47%               3.44% and 3.38%
power, typical (estimate)                  88.37 mW                      747 mW
line and branch coverage                   99.4% and 98.8%               98.8% and 98.5%
mutants caught, all and control            28 of 30, 19 of 20            26 of 30, 17 of 20
gate-level bench                           24 of 24 runs                 24 of 24 runs
registers that differ from the RTL         1,036                         none
slice LEF against the tile's layout        not applicable                12 differences
detailed routing                           55 min on 12 threads          2 h 17 min on 10 threads
=========================================  ============================  ============================

Power and IR drop rest on the SRAMs' typical-only model and the
specification's SRAM power, so both are estimates.

================================  ==========  ==============================================
Own check                         Result      Figure
================================  ==========  ==============================================
slice scan shift, final netlist   pass        4 chains of 2,361 or 2,362 flops, 415 s
tile scan shift, final netlist    pass        every chain on clk and mclk, 340 s
four-state reset simulation       pass        3,426 checks at the tile, 812 at the slice
IR shares                         fail        3.97% VDD and 3.85% VSS summed, against 3%
flat timing                       fail        see below
================================  ==========  ==============================================

Flat timing read both levels' final netlists, 708,058 leaf cells, with
each slice's SPEF of its own run by instance.

==========================  ==============  ==============  ==============
Flat timing                 func, SS        func, FF        shift, SS/FF
==========================  ==============  ==============  ==============
setup WNS, flat             -586.8          -284.0          +7,073/+7,269
setup WNS, tile by views    -288.7          -84.7           +7,073/+7,269
hold WNS, flat              -89.4           -93.7           -51.1/-74.3
hold WNS, tile by views     -89.4           -93.7           -89.4/-93.7
==========================  ==============  ==============  ==============

Slack is in ps.

Cause and fix
=============

Slice. The fourth pass is the third pass's flow on the new RTL, and its
figures moved by synthesis order alone. Setup misses by 9.2 ps on one
path of the sum of squares, hold by 0.2 ps on one scan hop, and the slew
misses grew from 37 to 90 pins, all behind the scan enable buffers of
``u_mac_array.row_end_exponents``. The scan input of chain 0 now meets a
flop's ``SI`` with no buffer between. The rtl check reads the same 1,036
``held`` registers and 12 SRAM address bits as before. None of these
was repaired, since the slice has no finished repair stage after routing
(``slice_eco``).

Tile IR drop. The second routed pass read 1.05% and 1.03% in a run of
chosen checks, whose power check counted the tile at 40.0 mW, without
the slices. That run's IR figures were wrong, and why it left the
slices out was not traced. The whole run counts each slice at the
88.37 mW of its own run, 747 mW in all, and reads 3.44% and 3.38%, as
on the first routed pass. Sign-off's voltage map holds one node for
each slice, at its centre, and all eight read 0.676 V, while the cells
next to the slices read 0.696 to 0.699 V. The slice's whole current is
drawn at that one node, so the figure holds the solver's path from the
centre to the slice's supply pins as well as the tile's mesh. The drop
at the slices' M6 pins is not measured apart.

Tile macros. The tile was placed and routed on the slice views of the
RTL of 69d90cd. The fourth pass's LEF puts the lower edge of its
obstructions 36 nm lower, on 12 layers, and the macros check fails on
the difference. The tile needs a new pass on the current views.

Tile drc. The deck found no violation on its windows, so the pending
row of the first pass's markers is removed.

Flat timing. The check now counts the loads of each unannotated
driver. All 8,965 unannotated drivers of this run drive no load: 6,955
clock load cells of both levels, 1,996 tile cells whose outputs nothing
reads, 8 buffers in the slices, 4 tie cells and the two unused register
address inputs ``reg_addr[1:0]``. The extractor writes
no net without a load, so these drivers have no timing. The check fails
on a driver with a load, as the missing-net case shows, and the small
good case now holds such a tie cell and passes.

The setup gap to the views is now traced on the worst path. The net
from the spine buffer ``wire32447`` to ``ctl_scale_token[0]`` of
slices 2, 3, 6 and 7 is 506 um long (191 um on M6, 157 um on M5, the
rest on M2 to M4). It reaches ``u_slice_3`` with a slew of 2.08 ns and
a wire delay of 690 ps in both analyses. The slice views give their
input constraints as scalars, so the tile's own timing does not see the
slew, while flat timing times the slice's first buffer at that slew:
309.7 ps in ``u_slice_3/hold23845``. Sign-off's slew check does not
list the slice pins, whose worst pin is 1.023 ns at ``wire28983/A``.

::

    wire32447/Y (BUFx24_ASAP7_75t_R)    2.0800   0.6903   1.5226 v u_slice_3/ctl_scale_token[0] (mla_slice)
    u_slice_3/hold23845/Y (BUFx2_ASAP7_75t_R)   90.664   309.675  1867.081 ^

What failed or went unchecked
=============================

* The tile fails macros and ir, and misses setup, hold, port register
  skew, clock slew and slew. The slice misses setup by 9.2 ps, hold by
  0.2 ps and slew at 90 pins. Each is in ``signoff/pending``.
* The IR shares fail, and the tile's IR figure cannot be split into the
  mesh's drop and the solver's path inside each slice.
* The slice views' scalar input constraints hide slow input slews from
  the tile's timing. Sign-off's slew check did not list the slice input
  pins, since the views had no slew limit. The views now take the kit's
  ``default_max_transition`` of 320 ps (``flow/slice/views.tcl``), so
  the tile's repair and sign-off hold the slice inputs to it. The runs
  above read views without it, and the tile has not been run on the
  new views.
* DRC ran on a fifth of each level's windows, as the deck draws them.
* No repair stage runs after routing at either level.
