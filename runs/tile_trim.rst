==================
Tile: clock trim
==================

What was run
============

The whole sign-off run of the mended sixth pass (``tile_mend``) failed
DRC on 6 markers of M6.W.3 and left the clock pin slew at TT over 60 ps
on 13 pins. A new stage after the mend (``make tile-trim``) reads the
mended tile with sign-off's parasitics of its own final database and
mends both. It ran on the mended pass's ``5_3_mend_held.odb``, with the
same RTL, views and flow up to the mend.

The same whole run also gave the first flat timing and IR share figures
of the tile, which this record reports.

Causes
======

DRC. The repair stage gives the clock trunk a rule of twice the minimum
width on M6 and M7. The deck forbids a piece whose width is an even
multiple of the minimum where the piece is shorter than 0.64 um (M6.W.3,
M7.W.3). Three jogs of 0.34 to 0.48 um on M6, one on each of
``clk_column_1``, ``clk_strip_branch_1`` and ``net48324``, were such
pieces. Longer pieces of the same width pass.

Clock pin slew. The tree builder left the leaf buffer of each of the
weight distributor's columns 0, 1 and 3 at the column's tap, 35 to 41 um
from the middle of its 9 to 12 registers. The leaf wire on M2 and M3
set the slew at the registers, so a larger driver did not help.

Fixes
=====

* Each clock leaf net with a register clock pin over 55 ps at TT, in
  sign-off's parasitics, has its driver moved to the middle of its
  registers. The long wire then lies on the driver's input net, whose
  load is one buffer input.
* The three trunk nets take a rule of three times the width on M6 and
  M7 (``clock_trunk_odd``), which the deck allows at any length.
* Those nets and the nets of the moved drivers lose their wires and are
  routed again, and ``trim_hold.tcl`` swaps the hold misses of the
  route's own extraction.
* The mend had named the lone register's clock net after its new cell,
  and sign-off's netlist renames such a net, so sign-off's parasitics
  missed it. The stage gives the net its own name first.

::

    trim: clkbuf_leaf_16_u_weight_distributor.g_column\[0\].column_clk from 282.1, 256.8 to 244.5, 257.9 um, 12 loads
    trim: clkbuf_leaf_16_u_weight_distributor.g_column\[1\].column_clk from 285.8, 256.2 to 250.3, 257.3 um, 12 loads
    trim: clkbuf_leaf_16_u_weight_distributor.g_column\[3\].column_clk from 483.2, 258.7 to 442.2, 254.3 um, 9 loads
    trim: 3 trunk nets on the odd rule
    trim: 3 drivers moved, 3 cells moved, 6 nets touched, wires taken off 9

The route of the 9 nets went from 286 violations to 0. Its own
extraction read setup -12.9 ps at SS, on the path from the core reset
synchronizer to ``reset_n_reg``, and hold -11.7 ps at FF on the port
strip's ``act_data`` inputs. The trunk nets' new wires moved the clock of
column 1 and the strip's branch 1 earlier. The hold stage's swaps of 56
data cells and 10 clock cells mended both.

::

    [INFO DRT-0199]   Number of violations = 286.
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed, SS func, setup WNS -12.9 ps, hold WNS 7.1 ps
    eco: routed, FF func, setup WNS 135.7 ps, hold WNS -11.6 ps
    vt swap: hold round 1, 62 paths below 5.0 ps, 55 cells made slower, 0 moves undone
    vt swap: clock round 1, 40 paths below 5.0 ps, 10 clock cells moved, 14 moves undone
    eco: swapped, SS func, setup WNS 4.1 ps, hold WNS 7.1 ps
    eco: swapped, FF func, setup WNS 152.2 ps, hold WNS 5.5 ps
    trim: 94 cells swapped, SLVT share 8.1%

Flat timing
===========

``make check-flat-timing`` timed the mended pass flat, from its whole
sign-off run and the slice's, with every slice's netlist and sign-off's
parasitics (724,288 leaf cells, 9 SPEF reads, 2 threads), and then the
trimmed pass in the same way (4 threads). Both failed. The mended pass:

::

    flat_timing: FAIL, func/SS: setup slack -0.0681 ns
    flat_timing: FAIL, shift/FF: hold slack -0.0002 ns

=============  ==================  ==================  ==================  ==================
Mode, corner   Flat setup          Tile setup, views   Flat hold           Tile hold, views
=============  ==================  ==================  ==================  ==================
func, SS       -68.1 ps            +6.5 ps             +13.7 ps            +7.1 ps
func, FF       +152.4 ps           +152.4 ps           +5.8 ps             +5.4 ps
shift, SS      +6,880 ps           +6,880 ps           +6.1 ps             +7.1 ps
shift, FF      +7,163 ps           +7,163 ps           -0.2 ps             +5.3 ps
=============  ==================  ==================  ==================  ==================

Four setup endpoints miss at SS, all on paths that leave a slice: the
result collector's clock gates ``clone_2`` (-68.1 ps) and ``clone_1``
(-3.1 ps) from slice 0's ``res_ss_valid``, ``column_norm[12]`` from
slice 6's ``res_norm[1]`` (-7.0 ps), and slice 7's write gate from the
weight distributor (-2.7 ps). The hold miss in shift at FF is the port
input ``act_data[8]``, 5.5 ps worse flat than in the tile's own timing.

The trimmed pass misses setup at SS on the same paths, and its hold
passes everywhere:

::

    flat_timing: FAIL, func/SS: setup slack -0.0606 ns

=============  ==================  ==================  ==================  ==================
Mode, corner   Flat setup          Tile setup, views   Flat hold           Tile hold, views
=============  ==================  ==================  ==================  ==================
func, SS       -60.6 ps            +4.5 ps             +11.8 ps            +7.1 ps
func, FF       +151.6 ps           +151.6 ps           +6.0 ps             +5.5 ps
shift, SS      +6,880 ps           +6,880 ps           +5.8 ps             +7.1 ps
shift, FF      +7,163 ps           +7,163 ps           +0.3 ps             +5.5 ps
=============  ==================  ==================  ==================  ==================

The cause of the setup gap is the slice views. They are written from
OpenROAD's own extraction of the slice (``SLICE_VIEWS_PARASITICS`` is
``extracted``), which reads the slice's wires far lighter than sign-off's
parasitics do. A session of the slice at SS with the same database and
constraints read both:

=============================================  ================  ================
Slice at SS                                    Own extraction    Sign-off's SPEF
=============================================  ================  ================
clock insertion, latest register               244.4 ps          354.2 ps
clock to ``sum_valid_reg``                     235.2 ps          346.2 ps
``clk`` to ``res_ss_valid``                    345.1 ps          517.2 ps
``clk`` to ``res_norm[1]``                     367.3 ps          529.3 ps
=============================================  ================  ================

In the tile's sign-off the view gives 321 ps from ``clk`` to
``res_ss_valid`` and 372 ps to ``res_norm[1]``, about 180 ps under the
flat paths, so sign-off's tile slack on paths out of a slice is
optimistic by that much. Views written from sign-off's parasitics of the
signed-off slice, and a tile laid out and timed against them, would mend
it. That is a new tile pass and was not run.

IR shares of the mended pass
============================

``make check-ir-share`` first stopped on the mended pass: sign-off's
solver had put the VSS node of slices 3 and 7 on a via of the tile 40 nm
from the slice's centre, and the script looked for a node exactly there.
It now takes each pin strip's node nearest the centre within 0.1 um
(d3b2ea7, with a case 40 nm off that passes and one 200 nm off that
fails). On the mended pass's whole run it passes:

==========  ===========  ===========  ===========  ======================================
Rail        Slice        Tile pins    Tile cells   Sum (limit 3%)
==========  ===========  ===========  ===========  ======================================
VDD         0.60%        1.72%        0.79%        2.33%
VSS         0.61%        1.63%        0.72%        2.24%
==========  ===========  ===========  ===========  ======================================

The tile's shares are judged at the slices' supply pins and the top's
cells, each against 2%. Sign-off's own figure (3.08% and 2.94%, slice
current at one node) stays under its ``tool:`` row. These figures rest on
the SRAMs' typical-only model and are estimates.

Results
=======

The whole sign-off run of the trimmed tile (``signoff run
signoff/tile.toml --record``, 14 jobs, from 67ccaeb's final database)
ended in 165 minutes with ``SIGNOFF FAIL tile-base (not signed off): 26
passed; failed: drc; open: ir, clocks``. DRC failed only on the pending
row for M6.W.3, under which nothing fails any more; the row is removed.

.. image:: tile_trim_routed.png
   :alt: routed tile after the clock trim, eight slices in two rows, the spine between them and the port strip along the north edge

=============================  ===================================  ===================================
Check                          Mended                               Trimmed
=============================  ===================================  ===================================
setup, SS, func                +6.5 ps                              +4.5 ps
hold, FF                       +5.4 ps                              +5.5 ps
slew, 0.32 ns                  0 pins                               0 pins
slack items                    36 of 36                             36 of 36
DRC                            6 markers of M6.W.3                  0 judged markers
LVS                            pass, 7 of 7                         pass, 7 of 7
routing                        pass, 6 of 6                         pass, 6 of 6
clock pin slew, TT             66.9 ps, 13 pins                     52.2 ps worst, 0 pins over
port register skew, SS         within 41.7 ps                       55.9 ps, 335 of 602 registers over
IR (estimate, ``tool:`` row)   3.08% VDD, 2.94% VSS                 3.08% VDD, 2.94% VSS
SLVT share (final netlist)     8.1%                                 8.1%
=============================  ===================================  ===================================

::

    PASS  slack        36 of 36 items passed, 5584 s
    PASS  electrical   13 of 13 items passed, 5579 s
    FAIL  drc          3 of 4 items passed, 6268 s
            fail pending/*: nothing fails under the pending row tile:drc: remove the row
    OPEN  clocks       15 of 16 items passed, 8314 s
            fail port_skew/func/SS/clk: 0.055922 ns (at most 0.041665),
            u_port_strip.lat_data[151]_reg/CLK at 0.5993, mean 0.6552; 335 of 602 port registers over
    PASS  routing      6 of 6 items passed, 9905 s

The port register skew is back to where it stood before the mend. The
trim routed ``clk_strip_branch_1`` again, at three times the width on M6
and M7, and the hold stage moved clock cells, so the strip's registers
now read 55.9 ps before the mean at SS. A probe ran the mend's branch
swaps on the trimmed database with the run's parasitics. It read the same
55.9 ps, and reached 39.6 ps in 4 moves with hold at +1.9 ps, where the
next moves broke hold on the strip's input paths. Those swaps were not
applied.

The project's own checks on the trimmed final database: the floorplan
and scan targets pass (51 items), the SLVT share is 8.1% against 28%, the
bump feed points match the floorplan, and the scan shift simulation
passes all 36 chains (35 on ``clk`` up to 6,198 flops long, one of 89 on
``mclk``), against the chain lengths of the tree stage's log. The IR shares read the same as
on the mended pass (VDD sum 2.33%, VSS 2.24%, estimates).

What failed or was not checked
==============================

* The port register skew fails at SS (55.9 ps against 41.7 ps). The
  mend's branch swaps on the trimmed database, run as a probe outside
  the flow, reached 39.6 ps with hold at +1.9 ps and were not applied.
  Routing the strip's branch again at its old width on M7, or adding
  delay on the strip's input paths so that its clock can move later,
  was not tried.
* Flat timing fails setup at SS by 60.6 ps on four paths out of the
  slices, because the slice views are written from the flow's own
  extraction. New views from sign-off's parasitics were not written.
* Sign-off's IR figure (3.08% VDD, 2.94% VSS, estimates) stays under its
  ``tool:`` row. The whole run judged it again with the same result.
* The stage's nets of the odd rule are named in ``TILE_TRIM_TRUNK_NETS``
  from the mended pass's DRC markers. A pass routed afresh would need its
  own list.
* The mend's hold stage, whose steps now sit in ``route_hold.tcl``, was
  not run again; the trim's was, and wrote the same database.
* The first scan shift run on the trimmed netlist took its chain lengths
  from the placement log, where the tree stage's log is the right one
  (as ``make signoff`` passes it), and failed three chains on length
  alone. The run with the tree stage's log passed.
