=================================
Tile: views from sign-off's SPEF
=================================

What was run
============

Flat timing of the trimmed sixth pass (``tile_trim``) missed setup at SS
by 60.6 ps on paths out of the slices, where the tile's own sign-off
passed them, and the same whole run missed the port register skew
(55.9 ps against 41.7 ps). This pass writes the slice views from
sign-off's parasitics, and a new stage after the trim (``make
tile-tune``) closes the tile against them. It ran on the trimmed pass's
``5_4_trim_held.odb``, with the same RTL, slice and flow up to the trim.

Cause of the flat timing gap
============================

The views were written from OpenROAD's own extraction of the slice. The
platform's wire settings, read first, give each routing layer a sheet
resistance, and the extractor takes that over the resistance of its
rules, so it read the wires lighter than sign-off does. Sign-off reads
the database with only the cut layers' resistance set. An extraction of
the signed-off slice with the routing layers' resistance cleared wrote a
SPEF equal to sign-off's line for line after its header.

The views now read the SPEF that ``signoff run --only parasitics`` writes
from the slice's final database, one corner a session as before. Against
the old views, each arc's largest table value changed as follows, averaged
over the arcs of each kind:

=======================================  ==============  ==============
Arc of the slice view                    SS              FF
=======================================  ==============  ==============
clock to output, 159 outputs             +155.7 ps       +96.0 ps
input setup time, 496 inputs             -77.7 ps        -61.5 ps
input hold time, 496 inputs              +80.0 ps        +66.1 ps
``clk`` to ``res_ss_valid``, latest      553 to 713 ps   288 to 391 ps
=======================================  ==============  ==============

The ECO stages' own extraction (``extract_routed_parasitics``) had the
same fault and now clears the routing layers' resistance while it runs,
so that their hold swaps read what sign-off reads.

The trimmed tile on the new views
=================================

Read with sign-off's parasitics of its own final database, the trimmed
tile now misses setup at SS where flat timing did:

::

    eco: before, SS func, setup WNS -55.5 ps, hold WNS 11.4 ps
    eco: before, TT func, setup WNS 104.5 ps, hold WNS 8.9 ps
    eco: before, FF func, setup WNS 151.7 ps, hold WNS 6.2 ps

Two endpoints miss. The result collector's clock gate copy ``clone_2``
stands at the east end of the tile (834 um), and its enable comes from
slice 0's ``res_ss_valid`` at the west end through nine buffers. Its 62
gated ``column_ss`` registers have 303 ps of setup
to spare on the paths they launch and 345 ps on those they capture, and
107 ps of hold. ``column_norm[12]`` from slice 6 misses by 9.6 ps behind
a hold buffer. The port strip's clock stands 56.3 ps before the mean,
and moving it later is bound by hold on the input ports' paths, whose
cells are already the slowest flavor and whose setup has 82 ps or more
to spare.

Fixes
=====

* Each clock gate whose enable has under 15 ps of setup slack gets delay
  cells ahead of its clock pin until it has 15 ps: five ``BUFx2`` ahead of
  ``clone_2`` and one ahead of ``clone_1``.
* The cells of the other setup misses move to SLVT.
* The port skew swaps of the mend move the strip's clock toward the mean,
  with hold allowed down to -25 ps, and every port register whose input
  path then misses 5 ps of hold gets a ``BUFx2`` (RVT) ahead of its data
  pin.
* The delay cells' nets are routed, and the hold stage swaps the hold
  misses of the route's extraction and checks the port skew again.

::

    tune: clone_1_u_result_collect.u_ss_gate.u_cell enable from 1.9 to 17.6 ps with 1 delay cells
    tune: clone_2_u_result_collect.u_ss_gate.u_cell enable from -55.5 to 24.6 ps with 5 delay cells
    vt swap: setup round 1, 3 paths below 5.0 ps, worst -9.6 ps, 18 cells made faster
    port skew: 75 branch cells, 7 moves, worst port register offset -56.3 ps to -28.4 ps
    tune: input delay round 1, 29 pins below 5.0 ps, hold 5.4 ps, setup 8.1 ps
    eco: swapped, SS func, setup WNS 8.1 ps, hold WNS 11.4 ps
    eco: swapped, FF func, setup WNS 143.6 ps, hold WNS 5.4 ps
    tune: 35 cells new or moved, 66 nets touched, wires taken off 31

The route of the 66 nets went from 21 violations to 0, and the hold
stage read the route's own extraction, which now reads the wires as
sign-off's does. It found nothing to swap, and the port registers within
the target:

::

    [INFO DRT-0199]   Number of violations = 21.
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed, SS func, setup WNS 8.1 ps, hold WNS 12.2 ps
    eco: routed, FF func, setup WNS 144.5 ps, hold WNS 6.2 ps
    vt swap: hold round 1, no path below 5 ps
    vt swap: clock round 1, no path below 5 ps
    port skew: 599 port registers, worst offset from the mean -29.1 ps

Results
=======

The whole sign-off run of the tuned tile (``signoff run
signoff/tile.toml --record``, 14 jobs, from 323ed3c's final database and
the slice views of 7692e08) ended in 150 minutes with ``SIGNOFF FAIL
tile-base (not signed off): 27 passed; failed: clocks; open: ir``.
Clocks failed only on the pending row of the port register skew, under
which nothing fails any more; the row is removed. Sign-off's slack is
within 0.3 ps of the hold stage's own figures.

.. image:: tile_tune_routed.png
   :alt: routed tile after the tune, eight slices in two rows, the spine between them and the port strip along the north edge

=============================  ===================================  ===================================
Check                          Trimmed                              Tuned
=============================  ===================================  ===================================
slice views                    flow's own extraction                sign-off's SPEF
setup, SS, func                +4.5 ps                              +8.1 ps
hold, FF                       +5.5 ps                              +6.0 ps
slew, 0.32 ns                  0 pins                               0 pins
DRC                            0 judged markers                     0 judged markers
LVS                            pass, 7 of 7                         pass, 7 of 7
routing                        pass                                 pass
clock pin slew, TT             52.2 ps                              52.2 ps
port register skew, SS         55.9 ps, 335 of 602 registers over   29.1 ps, 0 of 602 registers over
IR (estimate, ``tool:`` row)   3.08% VDD, 2.94% VSS                 3.08% VDD, 2.94% VSS
SLVT share (final netlist)     8.1%                                 8.1%
=============================  ===================================  ===================================

::

    PASS  slack        36 of 36 items passed, 5140 s
    PASS  drc          3 of 3 items passed, 5152 s
    PASS  lvs          7 of 7 items passed, 5598 s
    OPEN  ir           0 of 2 items passed, 6330 s
    FAIL  clocks       16 of 17 items passed, 7252 s
            fail pending/*: nothing fails under the pending row tile:clocks: remove the row
    PASS  routing      6 of 6 items passed, 8954 s

The project's own checks on the tuned final database and netlist pass:
the floorplan and scan targets (51 items), the SLVT share (8.1% of
77,067 cells against 28%), the bump feed points, and the scan shift of
all 36 chains (453 s).

Flat timing
===========

``make check-flat-timing`` timed the tuned pass flat, from its whole run
and the slice's, with every slice's netlist and sign-off's parasitics
(724,323 leaf cells, 9 SPEF reads, 6 threads). It passed:

::

    flat_timing: PASS

=============  ==================  ==================  ==================  ==================
Mode, corner   Flat setup          Tile setup, views   Flat hold           Tile hold, views
=============  ==================  ==================  ==================  ==================
func, SS       +2.6 ps             +8.1 ps             +13.8 ps            +13.8 ps
func, FF       +143.6 ps           +143.6 ps           +6.0 ps             +6.0 ps
shift, SS      +6,880 ps           +6,880 ps           +6.5 ps             +13.8 ps
shift, FF      +7,163 ps           +7,163 ps           +0.004 ps           +6.0 ps
=============  ==================  ==================  ==================  ==================

The worst flat setup path lies inside slice 0, where the slice's own
sign-off reads the same +2.6 ps. The paths out of the slices that missed
by up to 60.6 ps now pass. Flat hold in shift at FF is the port input
``act_data[56]``, whose budget the flat run counts from another register
near the mean arrival than sign-off does.

What failed or went unchecked
=============================

* IR stays under its ``tool:`` row. Tried again in this run, sign-off
  drew each slice's current at one node as before and read 3.08% and
  2.94%. These figures rest on the SRAMs' typical-only model and are
  estimates.
* The mend, trim and swap stages were not run again with the corrected
  extraction and the shared session script. make would run them and
  everything after them again, and their hold swaps would then read
  heavier wires than they did.
* The tile was not laid out again from placement on the new slice views.
  Its clock tree was built against the old views' clock insertion, and
  the tune's delay cells make up the difference on the two gates alone.
