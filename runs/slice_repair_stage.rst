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

What is open
============

* The repaired slice has not been routed clean after five attempts, so
  final, GDS, views and sign-off are not run, and ``signoff/pending`` keeps the sixth pass's
  slack, electrical and clock rows.
* The clock split leaves sign-off's parasitics on the split nets' old
  wires, so their slew after the route is not known until sign-off.
* Setup was repaired to a margin of 5 ps on placement estimates, which
  routing may take back.
