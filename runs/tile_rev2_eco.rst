===============================
Tile: port revision ECO, trial
===============================

What was run
============

The port revision ECO (``flow/tile/eco_rev2.tcl``) was run through make on
the second routed pass (``tile_second_route``), with the slice views of
the slice's fourth pass and that pass's sign-off parasitics, on 4
threads::

    make tile-rev2-eco TILE_REV2_BASE=build/tile/base-second \
      TILE_REV2_VIEWS=build/slice-fourth/views TILE_REV2_OUT=<own folder> \
      TILE_REV2_PARASITICS=build/signoff/tile-base-second/parasitics

The pins were placed by ``place_north_pins rev2`` as ``flow/tile/pins.tcl``
stood on the day, which spans each bus at 0.96 um and centres the latent
bus on the north edge. That plan was written for the new outline, and the
second pass is 812 x 405 um with the older plan of thirds. The weight bus
would therefore have moved too. The stage put its 266 pins back where the
base has them, as it does for any pin outside the latent and activation
buses, so only those two buses moved:

::

    tile pins: weight bus, 266 pins from 8.2 to 262.6 um
    tile pins: latent bus, 258 pins from 282.7 to 529.4 um
    tile pins: activation bus, 74 pins from 530.4 to 600.5 um
    eco: 332 of 332 latent and activation pins moved, 265 other pins kept where the base has them

Cause
=====

In the base each north pin reaches its port register through a chain of
single-load buffers: the port buffer at the pin, wire buffers along the
strip and, on the inputs, hold buffers. With the pins moved, every such
chain starts at the old pin, up to 280 um from the new one.

Method
======

The stage removes those chains, so that each moved pin connects straight
to its register or gate, and holds the rest of the tile by dont_touch
while it repairs. Only the cells and nets between the moved pins and
their registers are free, and the registers, clock gates and slices among
their neighbours keep their sizes. Then, in this order:

* a buffer at each moved port (``buffer_ports``),
* ``repair_design`` with a 10% slew margin, which buffers the long wires
  and sizes their drivers,
* ``repair_timing -setup`` in func, by sizing and buffering,
* ``repair_timing -hold`` at FF, since the faster paths and the lost hold
  buffers of the base call for a hold recheck after each sizing or
  buffering fix (Buffer Insertion and Gate Sizing as ECO Techniques,
  section The tradeoffs),
* ``repair_design`` again, as the transition recheck after the hold
  buffers (What is a max_transition violation, section Follow-up Question
  and Model Response).

Each step reports the port groups' setup and hold and the pins over the
slew limit. New and resized cells are legalized with every other cell
locked. The stage stops if a register, clock gate, clock tree cell or
slice changed or moved, if a clock net's pins changed, or if more than
2,000 cells were added or moved.

Only the touched nets are routed again. Every other net is made special,
with a copy of its wires, so that the global router takes only the
touched nets and the detailed router keeps clear of the held wires. After
the route the copies go and the nets are set back.

Two faults of the tools were met and worked around:

* ``global_route -start_incremental`` on the routed base builds its grid
  from the base's guides, and stopped at ``GRT-0703`` on the first net
  whose pin had moved. The touched nets are routed by a plain global route
  with the held nets special instead.
* The detailed router aborted after its last iteration, while writing pin
  access points back to the database
  (``double free or corruption`` in ``dbITerm::setAccessPoint``), because
  the base's access points still named removed buffers whose numbers new
  cells had taken. The stage now drops the base's access points when it
  reads the base. The first run's 17 minutes of routing were lost to this.
* The router deleted the wires of every special net when it wrote its
  result, and the second full run then stopped on 77,614 nets without
  wires. The held nets' own wires are now detached for the route and
  attached again after it.

A second route that released the held signal nets named in the router's
violations stopped at ``DRT-0218`` on the new guides of a released net
(``wide_3_tree_1_3_net``), so the stage routes once and leaves what
remains to sign-off's DRC, as the base's detailed route does.

Runs
====

The routed trial (run A) ran before a fault in the chain search was
found. For an input pin it stopped after the first buffer, since every
later net of the chain also holds its driver's pin. Run A therefore
removed 924 buffers, the whole chain of every output but only the port
buffer of each input, and the activation inputs kept their old wire and
hold buffers running toward the old pins. The search was corrected, and
the corrected stage (run B) was run through the repairs with
``TILE_REV2_CELL_LIMIT=100``, so that the stage's limit check had to
fail, which it did:

::

    eco: 1321 buffers stand between the moved pins and their logic
    eco: 332 port buffers for 332 moved ports
    [INFO RSZ-0032] Inserted 487 hold buffers.
    eco: slew, activation in setup 60.9 ps, hold 6.5 ps
    eco: 1163 cells added, 86 resized, 26 moved and 1323 removed
    FAIL: eco: 1163 cells added and 26 moved, over the limit of 100

Run B has not been routed. Run A went through the route, final and GDS
(``make tile-rev2-final``):

::

    eco: 575 cells added, 88 resized, 27 moved and 926 removed
    eco: check: frozen cells and clock nets unchanged, 602 of 2000 cells added or moved
    eco: 1069 nets touched, wires taken off 494
    eco: holding the wires of 77614 untouched nets
    [INFO DRT-0199]   Number of violations = 7.
    eco: 7 held nets meet the router's violations: net46491 _03688_ scan_en_tree_3_0_net_tree_1_574_net clknet_leaf_73_clk_regs wide_3_tree_1_3_net net30238 _14091_
    eco: routed, latent out setup -102.0 ps, hold 106.7 ps
    tile gds: wrote .../6_final.gds

Results
=======

Worst slack in ps at the port groups, func mode, setup over SS and hold at
FF. The first three columns rest on sign-off's parasitics of the base for
unchanged nets and on placement estimates for changed ones. The routed
column uses the stage's own extraction with the kit's via resistances,
which comes near sign-off's without equalling it. No column is sign-off's.

=====================  ==========  ==========  ==========  ==========  ==========
Figure                 Base, rev2  A, pins     A, after    A, routed   B, after
                       budgets     moved       repairs                 repairs
=====================  ==========  ==========  ==========  ==========  ==========
latent out, setup      -120.9      -214.3      -108.8      -102.0      -108.8
``lat_ready``, setup   -9.7        -326.2      -18.3       +55.5       -18.3
activation in, setup   +69.9       -57.8       +13.1       -22.4       +60.9
``act_ready``, setup   +70.1       -8.7        +13.9       +53.9       +13.9
latent out, hold       +148.9      +92.9       +110.7      +106.7      +110.7
``lat_ready``, hold    -75.6       +130.4      +19.9       +5.5        +19.9
activation in, hold    -48.6       -73.0       +5.0        -28.2       +6.5
``act_ready``, hold    +173.4      +200.5      +206.5      +187.9      +206.5
weight stream in       -49.0       -49.0       -49.0       -49.2       -49.0
slew pins, revised     not read    80          0           2           0
slew pins, tile        479         629         471         473         471
cells added            0           0           575         575         1,163
cells resized          0           0           88          88          86
cells moved            0           0           27          27          26
cells removed          0           924         926         926         1,323
nets rerouted                                              1,069       not routed
router violations      0                                   7           not routed
=====================  ==========  ==========  ==========  ==========  ==========

The base's own column is the base with the revised budgets, so its
latent outputs read 75 ps and its weight inputs 110 ps worse than under
the base's budgets (sign-off read -49.5 ps at ``lat_valid`` under 375
ps). The tile's own WNS stays at -288.7 ps and hold at -93.7 ps, both
inside the spine, and the register port does not move.

The latent out miss is ``lat_valid`` in every column. Its port register
is clocked 164 ps after the mean arrival of the port registers, which is
the base's port register skew, and the clock tree is frozen, so the ECO
cannot reach it by repair. In run A the activation inputs missed after
routing (-22.4 ps setup at ``act_data[14]``, -28.2 ps hold at
``act_data[0]``) because their old chains stayed, as described above.
Run B, with the chains removed, reads +60.9 ps and +6.5 ps before
routing.

All seven router violations of run A are shorts on M2 between a net of
the ECO and a held net, inside the port register block (x = 488 to 497
um, y = 380 to 403 um). One held net is a clock leaf,
``clknet_leaf_73_clk_regs``.

What failed or went unchecked
=============================

* Run B, the stage as committed, has not been routed, so its routed
  timing, its router violations and its final database and GDS are not
  known. Run A's final database and GDS were made on the faulty chain
  search and are not the revision.
* Run A's seven shorts were left in the routed database, one of them with
  a clock leaf net. The stage does not yet clear shorts with held nets.
* The cell count of run B, 1,189 added or moved of 2,000, is the stage's
  own count. Sign-off's ``frozen`` figures were not produced.
* No sign-off check was run on a result of the ECO: frozen, slack,
  electrical, equiv and rtl are all open, as are the DRC and LVS of the
  GDS.
* ``lat_valid`` misses the 450 ps budget by about 100 ps through the
  base's port register skew, which the ECO may not change.
* Hold and setup were read in func only. Shift mode was not timed.
* The trial ran on the second routed pass, whose outline and pin plan
  are older than the pin plan that placed the revised pins. On a base
  made with the current plan the weight pins would stay in place without
  the stage's putback.
