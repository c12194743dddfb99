=================================
Tile: first pass on frozen RTL
=================================

.. image:: tile_place_base.png
   :alt: placed tile's density, logic gathered at the spine's centre and the port block in the strip

What was run
============

The top's RTL of commit ed1e26e was synthesized, placed, given its clock
tree and routed globally with ``make`` in ``build/tile``, reading the
views of the slice's third pass (``slice_third_pass``). Placement used 8
threads, the clock tree 8, global routing 10 to 14. The placement read the
constraints of ed1e26e, the clock tree stage those of e1d0bb8, which cut
the core reset synchronizer's clocked paths to the three gated handshakes,
and global routing those of 71a69fc, which leave the tree's latency out of
the reset pins' bounds. Timing is func mode at SS with 5% derates and
25 ps of setup uncertainty, and hold at FF.

Cause and fix
=============

Placement. The worst paths were the new ones from the core reset
synchronizer to ``lat_valid``, ``act_ready`` and ``wgt_ready`` (-717.8 ps).
The synchronizer sat in the port register block at x = 496 um, 313 um
from ``lat_valid``. No clocked change of its output reaches a port, since
the ready flops are still clear when it rises, so the constraints now cut
those paths, with the assertion ``release_hidden`` as proof.

Clock tree. The measured balancing brought 70 groups to 626.2 to 645.1 ps
at SS with 434 chain buffers. Hold repair stopped at its limit of 20% of
the cells after 14,077 buffers, with -88.7 ps left, the worst on the
``wgt_data`` inputs into the port strip.

Global route. A probe of the built tree with three rounds left 2,687 of
overflow, 2,190 of it on M6, in the port strip over the register block
(x = 400 to 500 um), where the latent and activation bits from 540 um of
pins meet. Past about 20 rounds of congestion repair each round took two
to three minutes, so the stage now stops after 10 rounds, which left
1,277, and the detailed router starts with up to 2,000 congested gcells.
The repair at global route is off, since ``repair_design`` had not
finished the first of its 80,507 nets after 30 minutes, and the antenna
repair is gone, since the kit has no antenna rules and the repair dropped
the global routes that the stage's reports read.

::

    tile place: func mode setup WNS -717.8 ps, TNS -1614.7 ps at the slow corner
    tile cts: after balancing, groups from 626.2 to 645.1 ps
    [INFO RSZ-0032] Inserted 14077 hold buffers.
    tile cts: func mode setup WNS -477.4 ps, TNS -2731.5 ps at the slow corner
    Total         16486397       2376703           14.42%            20 /  0 / 1277

Results
=======

=====================================  ==============  ==============  ==============
Stage (func, SS; hold at FF)           Placement       Clock tree      Global route
=====================================  ==============  ==============  ==============
setup WNS                              -717.8 ps       -477.4 ps       -600.2 ps
setup TNS                              -1,615 ps       -2,732 ps       -59,196 ps
hold WNS                               ideal clock     -88.7 ps        -94.0 ps
overflow                               161 (probe of   2,687 (probe,   1,277 (10
                                       f9de86b)        3 rounds)       rounds)
standard cells                         60,482          not counted     not counted
=====================================  ==============  ==============  ==============

After the tree the worst func paths are ``lat_valid`` from its kept flop
in the port block, 313 um from the pin, then ``act_ready`` (-316.6 ps),
``u_reduction.first_column_a[31]`` from the sum-of-squares valid
(-172.6 ps) and ``wgt_ready`` (-133.3 ps). The recovery checks of the
synchronizer flops from ``rst_n`` miss by up to 224 ps, since they sit 496
um from the pin.

Detailed route
==============

The detailed route started from this global route on 12 threads. It fell
from 28,433 violations after the first iteration to 494 after the
eleventh, and was stopped 2 h 50 min in, since its later iterations ran
on one or two workers (elapsed time equal to CPU time) and took up to
11 minutes each with little gain. That suggests that the last violations
lie in one small region, most likely the port register block, where the
global route left its overflow. The router writes its violation report
only at the end, so their places were not read. Nothing of the run was
kept, and the RTL has since changed (``tile_second_placement``).

=========  ===========  ============
Iteration  Violations   Elapsed
=========  ===========  ============
0          28,433       35 min 37 s
1          5,576        43 min 25 s
2          4,344        23 min 12 s
3          999          15 min 52 s
4          660          6 min 10 s
5 to 10    629 to 494   4 to 11 min
=========  ===========  ============

What failed or went unchecked
=============================

* The placement target of -42 ps is missed by far.
* Hold repair stopped at its limit, and no repair runs after the tree.
* Global routing leaves overflow in the port strip, and detailed routing
  starts with it. It did not converge and was stopped at 494 violations.
* The placement was not run again with the cut constraints, so its
  figure includes the cut paths.
