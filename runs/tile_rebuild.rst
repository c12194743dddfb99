===================================
Tile: rebuild from an empty build
===================================

What was run
============

The tile was built again from an empty ``build/`` with ``make tile-final
TILE_THREADS=14``, on the slice that was itself rebuilt from empty on 14
threads, whose whole sign-off run of 5f1e43c ends ``SIGNOFF PASS`` (not
recorded). The RTL
is that of d730d9d, as in the sixth pass. The flow is that of 5f1e43c up
to the mend's route. The mend's route ran the retry of 3f73a34 from its
fourth attempt, and the tune ran with the guard of aad0975. Nothing was
reused from the sixth pass.

The repair stage after routing
==============================

The earlier clean rebuild had stopped here at DPL-0033. This run moved a
cell onto its enable path and split six clock nets, then legalized the
1,577 new, moved or resized cells and went on:

::

    eco: _79977_ moved onto its enable path, detour 107.5 um
    eco: 6 clock nets split
    eco: repaired, SS func, setup WNS -83.3 ps, hold WNS 23.3 ps
    eco: 1577 cells new, moved or resized, 3073 nets touched, wires taken off 1501
    eco: 21 trunk nets on the M6 and M7 rule, wires taken off 21

The whole route that follows went from 23,415 violations to 7 in its
first attempt and to 0 in its second.

Shorts in the mend's route
==========================

The mend takes the nets of slew misses to the upper layers. One of them,
``net47014``, runs from a repeater in the spine under slice 5 to one in
the port strip above it. Its guide crossed the slice on M7 at
x = 229.7 um, and the detailed router left six shorts on M6 inside the
slice, against the slice's obstruction and its VDD and VSS pins:

::

    violation type: Short
        srcs: net:VSS net:net47014
        bbox = (229.4930, 315.5840) - (230.3150, 315.6160) on Layer M6

Each retry took the net's wires off and routed it globally as before, so
the same guide came back, and attempts 2, 3 and 4 each ended with the
same six shorts at about 25 minutes apiece. The run was stopped at the
fifth attempt.

A retry's global route now blocks M6 and M7 for 1 um around each short
of an upper net (``flow/tile/upper_shorts.tcl``), and removes the
obstructions before the detailed route. The net's new guide left M7,
and the fifth attempt ended clean:

::

    mend: M6 and M7 blocked at 3 shorts of upper nets
    mend: net47014 guides on M1, M2, M3, M4, M5, M6
    eco: 0 routing violations
    eco: routed, SS func, setup WNS -16.4 ps, hold WNS 15.4 ps
    eco: routed, 0 slew and capacitance violations

Attempts 1 to 4 ran the old retry, and attempt 5 is the first with the
new one. A rebuild from empty takes the new retry after its first
attempt, which this run did not try.

The tune
========

The tune stopped twice. Its guard on the input delay cells compared the
slow corner's setup with the 5 ps margin after each round, so a setup
miss that the swaps ahead of it had left would have stopped it even
where the delay cells took nothing from setup. The guard now starts from
the lower of the margin and the setup that the cells found (aad0975).
Then the second clock gate under the 15 ps margin, whose name has
escaped brackets, found no instance in the database:

::

    tune: clone_2_u_result_collect.u_ss_gate.u_cell enable from -16.4 to 15.5 ps with 2 delay cells
    Error: tune.tcl, 144 invalid command name "NULL"

Each gate is now held by its enable pin, and its clock pin is found
through it (a57ca99). The stage then ran through:

::

    tune: u_output_packer.g_entry[11].u_gate.u_cell enable from 10.1 to 25.3 ps with 1 delay cells
    port skew: 75 branch cells, 5 moves, worst port register offset -59.1 ps to -27.4 ps
    tune: input delay round 1, 18 pins below 5.0 ps, hold 5.0 ps, setup 6.5 ps
    eco: routed, SS func, setup WNS 7.0 ps, hold WNS 6.1 ps
    eco: routed, FF func, setup WNS 139.7 ps, hold WNS 6.7 ps
    port skew: 599 port registers, worst offset from the mean -28.3 ps

The final stage and the GDS followed, and the tile's ``6_final.odb``
and ``6_final.gds`` were written.

.. image:: tile_rebuild_routed.png
   :alt: rebuilt tile after the tune, eight slices in two rows, the spine between them and the port strip along the north edge

Stage figures
=============

Each figure is the stage's own timing at SS and FF, func mode, on slice
views from sign-off's parasitics.

==================  =============================  =============================
Stage               Sixth pass (recorded)          Rebuild
==================  =============================  =============================
placement, func     -118.6 ps                      -134.7 ps
clock tree, func    -187.6 ps                      -180.7 ps
repair, SS setup    +5.8 ps                        -83.3 ps
repair route        -27.2 ps, hold -25.7 ps        -45.4 ps, hold -31.7 ps
swap                +8.2 ps, hold +5.4 ps          -16.5 ps, hold +6.8 ps
mend route          +6.5 ps, hold -11.5 ps         -16.4 ps, hold +3.4 ps
mend hold           +6.5 ps, hold +5.4 ps          -16.4 ps, hold +6.8 ps
trim hold           +4.1 ps, hold +5.5 ps          -16.4 ps, hold +6.7 ps
tune hold           +8.1 ps, hold +6.2 ps          +7.0 ps, hold +6.1 ps
==================  =============================  =============================

The rebuild's worst setup path after the swap is the enable of the
result collector's clock gate copy ``clone_2`` from slice 0 (-16.5 ps),
which is the path that the tune delays. The next worst has +10.1 ps.

Sign-off's timing
=================

``signoff run signoff/tile.toml -D variant=base --only timing -j 12`` on
the final database passed four checks. Its clocks check, which holds the
port register skew and the clock pin slew, had not ended after 50
minutes, when the run was stopped.

::

    PASS  electrical   13 of 13 items passed, 1991 s
    PASS  parasitics   3 of 3 items passed, 1993 s
    PASS  slack        36 of 36 items passed, 1994 s
    PASS  corners      11 of 11 items passed, 1994 s

The worst setup slack in its reports is +7.0 ps (func, SS) and the worst
hold slack +6.2 ps (SS, both modes), +7.0 ps at FF.

What failed or went unchecked
=============================

* The sixth pass's repair closed setup before its route (+5.8 ps), and
  the rebuild's repair left -83.3 ps. The cause was not looked into.
* The whole sign-off run, flat timing, the IR shares, the scan shift and
  the floorplan check have not run on the rebuilt tile, and sign-off's
  clocks check did not end.
* The tile's ``STATUS`` line after the repair route, the mend route and
  the routes of later stages gives a WNS of about 1e42 ps, since those
  stages write it before they read the constraints.
