======================================
Slice: repair stage on the sixth pass
======================================

What was run
============

``make slice-eco SLICE_THREADS=12`` on the sixth pass's routed database
(``slice_sixth_pass``), with its final stage in ``eco_source/`` and
sign-off's parasitics of it, as ``flow/slice.mk`` builds them. The stage
was run six times while its causes were found. The last run repaired the
slice, and its route was stopped after five iterations, as the next
section says. Final, GDS and sign-off were not reached, so sign-off has
not judged a repaired slice.

Before the repair, the stage reads sign-off's own figures of the sixth
pass:

::

    eco: before, SS func, setup WNS -58.5 ps, hold WNS 6.2 ps
    eco: before, TT func, setup WNS 127.3 ps, hold WNS -0.8 ps
    eco: before, FF func, setup WNS 224.2 ps, hold WNS -5.6 ps
    eco: before, 85 slew and capacitance violations

Causes and fixes
================

The resizer's first setup move stopped with ``GRT-0703`` (no segment
reaching a pin), because the routed database keeps guides that no longer
reach every pin, and with ``RSZ-0074`` on a global route made in the
session, which leaves out every net that already has wires. The stage now
takes all 605,333 guides off before the repair, so the resizer estimates
changed nets by placement. After the repair, ``global_route`` routes only
the nets without wires, and those are the touched ones: 970 nets on 4
threads in 4 seconds.

Sign-off's clock pin slew of 82.7 ps at TT on 11 pins sat on four leaf
nets behind the weight buffer's pack gates, each spanning up to 63 by
89 um with a ``BUFx12`` driver. A larger driver does not mend a wire's
slew, so the stage splits each leaf net whose sinks read over 60 ps at
the worst corner (about a tenth above TT) into two groups by place, each
behind a copy of the driver at its centre. The resizer's
``insert_buffer`` stopped there with a crash in the detailed placer, so
the buffers are made in the database, and the parasitics are read again
afterwards, since the estimator stopped at ``EST-0104`` on nets made
outside it.

::

    eco: 4 clock nets split
    [INFO RSZ-0038] Inserted 13 buffers in 10 nets.
    [INFO RSZ-0051] Resized 54 instances: 12 up, 0 up match, 0 down, 42 VT
    [INFO RSZ-0032] Inserted 379 hold buffers.
    eco: repaired, SS func, setup WNS 5.2 ps, hold WNS 13.0 ps
    eco: repaired, TT func, setup WNS 172.1 ps, hold WNS 13.8 ps
    eco: repaired, FF func, setup WNS 240.0 ps, hold WNS 10.0 ps
    eco: repaired, 0 slew and capacitance violations
    eco: 456 cells new, moved or resized, 970 nets touched, wires taken off 565

These figures use placement estimates on the changed nets and sign-off's
parasitics on the rest, so they are not sign-off's.

With guides on the touched nets alone, the router's first iteration
visits the whole die but routes those nets only: 10% of it in 27 seconds
on 12 threads, where a full global route in front had given every net
guides and the route had run at the pace of a first route. The route
stopped 30% into its first iteration at ``DRT-1231`` on the SE pin of
``u_weight_buffer.scale_write_address[1]_reg``, whose scan enable net had
not been touched. The router's message reaches Tcl only as ``DRT-1231``,
so the stage reads the pin from the router's own output
(``utl::teeStringBegin``). That net loses its wires and gets a guide. The
router kept 21 GB of its stopped run, and a second route in the same
process would have passed the machine's 47 GB, so the route is now a
stage of its own (``flow/slice/eco_route.tcl``), and make runs it again
from the written database in a new process.

The second attempt then ran through with the scan enable net rerouted,
but it stalled:

=========  ==========
Iteration  Violations
=========  ==========
0          2,691
1          990
2          411
3          369
4          362
=========  ==========

The untouched nets carry no guides, so the router cannot rip up one whose
wire now meets a new cell. It was stopped in its sixth iteration to free
the memory for the tile's route (the slice's route peaks at 29 GB on 12
threads). The route stage now stops after ``SLICE_ECO_ROUTE_ITERATIONS``
(8), and when violations remain and attempts are left, every net that the
router's report names loses its wires and gets a guide, all other guides
go, and the next attempt routes those nets.

Rerouting the violating nets
============================

The next session ran that step from the second attempt's database, on 12
threads and then, beside the tile's routes, on 6. One run of the fourth
attempt was stopped by the memory guard at 06:21 and began again. Each
attempt rerouted the nets of the last one's violations and came back to
about the same count:

=======  ===================  ===============================  ===========
Attempt  Nets rerouted        Violations, iterations 0 to 8     Left
=======  ===================  ===============================  ===========
2        ``scan_en`` net      2,691, 463, 411 ... 361          361
3        239                  3,556, 425, 247 ... 91           91
4        93                   2,560, 601, 467 ... 301          301
5        164                  2,871, 322, 250 ... 83           stopped
=======  ===================  ===============================  ===========

The violations are metal spacing and shorts on M2 to M6 (attempt 3: 36
spacing and 8 shorts on M4, 14 and 7 on M2, 12 and 5 on M3). Ripping up
the nets that the report names does not converge, since each first
iteration starts from 2,500 to 3,600 violations where the freshly routed
nets meet the held wires again. The fifth attempt stood at 83 after seven
iterations when the memory guard stopped it at 09:11, and it was not
resumed, so that the tile's route and sign-off had the machine. A route
that converges here needs a different method, for example one global
route of every net with the repaired cells and a full detailed route
from it, which the sixth pass took 2 h 15 min for.

Guides given back
=================

The stage takes every guide off before the repair, and the router cannot
rip up a net that has wires but no guides, so the violations where new
cells met the held wires stayed. The route stage now gives each wired net
the guides that the routed database had (``6_1_eco_guides.txt``, written
from the final stage's copy of it) before it routes, and the attempts
that follow keep them. The repair itself is unchanged. Run on 12 threads,
the first attempt stopped at ``DRT-1231`` on the same scan enable pin as
before, and the second routed clean in four iterations:

::

    eco: 597837 guides given back to 80332 wired nets
    [INFO DRT-0199]   Number of violations = 2538.
    [INFO DRT-0199]   Number of violations = 475.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    eco: routed, SS func, setup WNS -37.0 ps, hold WNS 12.2 ps
    eco: routed, FF func, setup WNS 239.7 ps, hold WNS -8.7 ps

The attempt took 35 minutes, against 40 to 70 for each of the earlier
ones that stalled.

The first repaired slice at sign-off
====================================

Final, GDS and a whole sign-off run (4 threads) followed. Sign-off read:

::

    fail setup/func/SS: -0.037018 ns, u_weight_buffer.pending_buffer_reg/QN to
         u_weight_buffer.weight_word[123]_reg/D; 16 of 19660 endpoints miss
    fail hold/func/FF: -0.021161 ns, u_mac_array.g_block_sum_bank[2].bank[36]_reg/QN to
         u_weight_buffer.g_pack[1].group[15]_reg/SI; 3 of 19660 endpoints miss
    fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
    fail SS: 6 of 81302 loaded nets have no or partial parasitics

Both timing misses sit on the split clock nets. The split had put a
buffer behind the leaf driver for each group, one stage more than the
rest of the tree, and the routed clock reached ``group[15]`` 62 ps after
the scan hop's launching register and ``weight_word[123]`` 80 ps before
``pending_buffer``. The repair had judged both on placement estimates of
the split nets and read them as met.

The three missing shapes are wire ends of 3 nm without extension that the
router left beside flop pins, inside the extension of the segment before
them (``( 142500 * ) ( 142497 * 0 )``), which the GDS stream drops. The
tile's fifth pass lost 11 such shapes. The route stage had written those
wires again without the ends, and the six nets with partial parasitics
are among the rewritten ones, whose branches the rewrite had turned into
separate paths.

Fixes, second repair
====================

* The split moves the farther group of each slow leaf net to a copy of
  the leaf driver at that group's centre, fed from the driver's own
  input, so that the split registers keep their stage count. The nearer
  group stays on the driver.
* The route stage no longer writes wires again. It finds the nets whose
  wires end in a covered segment and routes them again, as it does the
  nets of violations, while attempts are left.
* The route stage writes its database before it extracts, since the
  extraction drops the router's patches. Sign-off's routing check of the
  first repaired slice had found 679, 5,715, 1,647 and 77 corner spacing
  markers on M2 to M5, and its DRC 21,052 via enclosure markers, where
  those patches had been, and the router's own count had been 0.
* The GDS step adds every shape of a net with a covered wire end to the
  top cell. The stream joins such a net's points into one path that ends
  at the covered segment's end and so cuts off the extension of the
  segment before it, which is the metal that sign-off missed. With those
  shapes added, ``signoff run --only lvs`` on the first repaired slice
  passed (7 of 7 items), against 3 shapes missing before.

Second repair
=============

The repair stage ran again with the driver copies (4 clock nets split,
groups of 1 and 6, 4 and 2, 8 and 3, 6 and 1):

::

    eco: repaired, SS func, setup WNS 5.2 ps, hold WNS 13.0 ps
    eco: repaired, FF func, setup WNS 240.0 ps, hold WNS 10.0 ps
    eco: repaired, 0 slew and capacitance violations
    eco: 480 cells new, moved or resized, 1015 nets touched, wires taken off 586

Its route took five attempts. The memory guard stopped the second once,
while the first repaired slice's sign-off ran beside it, and make resumed
it from the first attempt's database:

=======  ==============================  ==================================
Attempt  Nets routed                     Result
=======  ==============================  ==================================
1        touched nets                    ``DRT-1231`` on a scan enable pin
2        that net                        0 violations, 11 covered ends
3        the 11 nets                     0 violations, 4 covered ends
4        the 4 nets                      0 violations, 4 covered ends
5        the 4 nets                      see below
=======  ==============================  ==================================

The same four nets came back with covered ends, so rerouting does not
remove them, and the GDS step is what keeps the GDS whole. The attempts
were cut from six to five once that was seen.

The fifth attempt routed the four nets clean, and the stage's own
extraction read:

::

    wires: 4 nets keep a covered wire end
    eco: routed, SS func, setup WNS -34.2 ps, hold WNS 13.6 ps
    eco: routed, TT func, setup WNS 146.7 ps, hold WNS 9.9 ps
    eco: routed, FF func, setup WNS 240.1 ps, hold WNS -4.7 ps

Final, GDS (227 shapes of 10 nets added) and views followed, and a whole
sign-off run with ``--record`` on 6 threads.

The second repaired slice at sign-off
=====================================

Every check that the first repaired slice failed on its route now passes:
lvs, parasitics, electrical (no slew or capacitance miss) and the clocks
(no clock pin over 60 ps). Slack stays open:

::

    PASS  lvs          7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        31 of 36 items passed
    fail setup/func/SS: -0.03418 ns, u_weight_buffer.pending_buffer_reg/QN to
         u_weight_buffer.weight_word[123]_reg/D; 16 of 19660 endpoints miss
    fail hold/func/FF: -0.017582 ns, u_mac_array.g_block_sum_bank[2].bank[36]_reg/QN to
         u_weight_buffer.g_pack[1].group[15]_reg/SI; 2 of 19660 endpoints miss

The setup path is the same as on the first repaired slice, so the clock
split did not cause it. Its launching register is clocked 80 ps after the
capturing one by the tree itself, and an ``AO21x2`` with a 189 ps delay and
two ``BUFx2`` of 79 and 107 ps on it drive routed wires that the repair
had judged by placement estimates. The hold miss is a scan hop whose
capture clock arrives 57 ps after its launch.

The repair reads its own changes on placement estimates, and the route
moved those by up to 40 ps. A second round of the stage (``make
slice-eco2``) repairs the routed, repaired slice on sign-off's parasitics
of it, in ``build/slice/eco2``, and the final stage reads its route.


Second round
============

The second round's final stage and sign-off's parasitics ran, and its
repair read sign-off's figures exactly (setup -34.2 ps at SS, hold -17.6 ps
at FF). Its first setup move then stopped the process with a segmentation
fault inside OpenROAD's resizer:

::

    [INFO RSZ-0094] Found 31 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
     5# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     7# rsz::UnbufferMove::doMove(sta::Path const*, float)

Three probes with the move sequence limited to unbuffering, to sizing and
Vt swaps, and to buffering, cloning and splitting each stopped the same
way, the sizing one in ``grt::GlobalRouter::addDirtyNet`` from
``dbInst::swapMaster``. The first round, on the database before its
route, did not. Inside an incremental global route, as the global route
stage repairs, a probe ran 30 iterations of setup repair, all of them
resizing, and came to -8.1 ps; the stage itself, run that way, stopped
at its first buffering move with ``RSZ-0074`` (a global route that reached
1 of the net's 2 pins, since the incremental route leaves out nets that
have wires). The cause inside the tool was not found, and that change was
taken out again. The round's rules
stay in ``flow/slice.mk`` (``make slice-eco2``), and the final stage reads
the first round's route.

Results
=======

=========================  ====================  =====================  =====================
Figure                     Sixth pass            First repaired route   Second repaired route
=========================  ====================  =====================  =====================
setup, SS (sign-off)       -58.5 ps, 60 ends     -37.0 ps, 16 ends      -34.2 ps, 16 ends
hold, FF (sign-off)        -5.6 ps, 19 ends      -21.2 ps, 3 ends       -17.6 ps, 2 ends
slew pins over 0.32 ns     72                    0                      0
clock pins over 60 ps      11                    0                      0
LVS                        clean                 3 shapes missing       clean
parasitics                 pass                  6 nets partial         pass
routing check              pass                  about 8,100 markers    pass
DRC                        pass                  7 rules                pass
=========================  ====================  =====================  =====================

The second repaired route's whole run ended with 27 checks passed, slack
open and the record row stale, since ``--record`` had written the row that
the pending file still named; the row's file was not kept, as the run did
not pass. Its power and IR figures rest on the SRAMs' typical-only model
and are estimates.

.. image:: slice_repaired.png
   :alt: routed slice after the repair stage

What is open
============

* Slack: setup -34.2 ps at SS on 16 endpoints and hold -17.6 ps at FF on 2,
  which the second round would repair on sign-off's parasitics once the
  resizer's crash is worked round.
* Four nets keep wire ends that rerouting does not remove. The GDS step
  adds their shapes, and LVS passes. The route stage now only counts such
  nets, since each attempt that rerouted them took 20 to 25 minutes. That
  change makes the stage's inputs differ from those of this run, so make
  routes the repaired slice again.
