====
Runs
====

Each row is a flow run that decided something. Its record, where there is
one, gives the cause, the fix and what was not checked. Timing is setup at
SS (0.63 V, 100 C) with 5% derates, 25 ps of uncertainty and ideal clocks,
in the flow's constraints unless the row says func. Hold is the worst over
the slow and fast corners. The sign-off row is sign-off's own timing of the
routed slice, and its DRC count is of the markers that sign-off judges.
SRAM figures rest on the macros' typical-only model and are estimates.

=====================  ============  ============  =============  ======  ========  ======  ===================  ============================
Run                    Stage         WNS, ps       TNS, ps        Hold    Overflow  DRC     Area, um2            Record
=====================  ============  ============  =============  ======  ========  ======  ===================  ============================
slice, first RTL       synthesis     not timed     not timed      n/a     n/a       n/a     9,915 + 7,022 SRAM   ``slice_first_synthesis``
slice, first RTL       placement     -1,262.8      not kept       n/a     n/a       n/a     11,054 + 7,022       ``slice_scan_enable_tree``
slice, scan tree       placement     -438.0        not kept       n/a     n/a       n/a     not kept             ``slice_scan_enable_tree``
slice, bbb1a22         placement     -114.1        -31,914.9      +11.9   n/a       n/a     9,707 + 7,022        ``slice_abc_delay_target``
slice, ABC at 680 ps   placement     -9.2          -31.9          +11.9   n/a       n/a     9,441 + 7,022        ``slice_abc_delay_target``
slice, 3b74030         placement     -20.9         -82.1          n/a     n/a       n/a     9,415 + 7,022        this table
slice, e247475         placement     -55.3         -6,481.8       n/a     n/a       n/a     9,600 + 7,022        this table
slice, e247475         clock tree    -71.1         -8,842.7       +0.9    n/a       n/a     not kept             this table
slice, e247475         global route  -97.7         not kept       -18.1   not kept  n/a     not kept             this table
slice, Kogge-Stone     placement     +1.3          0              n/a     n/a       n/a     9,577 + 7,022        ``slice_prefix_adders``
slice, a73e9eb         clock tree    -11.1 func    -118 func      +6.2    n/a       n/a     not kept             ``slice_first_pass``
slice, a73e9eb         global route  -35.3 func    -677 func      +4.6    0         n/a     not kept             ``slice_first_pass``
slice, a73e9eb         sign-off      -47.0         -584.5         +2.1    0         0       10,658 + 7,022       ``slice_first_pass``
tile, first RTL        synthesis     not timed     not timed      n/a     n/a       n/a     8,873                ``tile_synth``
tile, second RTL       synthesis     not timed     not timed      n/a     n/a       n/a     7,167                ``tile_synth``
tile, base             placement     -673.8        -3,752,253     n/a     n/a       n/a     not kept             ``tile_placement``
tile, base, func       placement     -640.8        -218,794       n/a     n/a       n/a     not kept             ``tile_placement``
tile, own slice views  placement     -678.6        -169,557       n/a     n/a       n/a     not kept             ``tile_placement``
tile, b7f098d, func    placement     -285.5        -68,767        n/a     n/a       n/a     not kept             ``tile_backend``
tile, b7f098d          clock tree    not read      not read       -168.0  n/a       n/a     not kept             ``tile_backend``
tile, b7f098d          global route  not read      not read       n/a     121,615   n/a     not kept             ``tile_backend``
tile, 64515a4, func    placement     -81.6         -4,478         n/a     n/a       n/a     not kept             ``tile_rtl_timing``
tile, views, func      placement     -190.9        -14,350        n/a     n/a       n/a     not kept             ``tile_backend``
slice, 5ec41c5         sign-off      -83.2 func    not kept       -0.3    0         0       not kept             ``slice_second_pass``
slice, 66f5444         global route  -13.4 func    not kept       -17.6   0         n/a     not kept             ``slice_third_pass``
slice, 66f5444         sign-off      -1.1 func     -1.1 func      -15.3   0         0       10,524 + 7,022       ``slice_third_pass``
tile, strip kept       placement     -411.7 func   -14,164 func   n/a     n/a       n/a     not kept             ``tile_strip_and_tree``
tile, no kept buffers  placement     -619.9 func   -470,801 func  n/a     n/a       n/a     not kept             ``tile_strip_and_tree``
tile, no kept buffers  clock tree    -789.9 func   not kept       -162.8  n/a       n/a     not kept             ``tile_strip_and_tree``
tile, no kept buffers  global route  not read      not read       n/a     226,653   n/a     not kept             ``tile_strip_and_tree``
tile, 40 um spine      placement     -419.9 func   -4,954 func    n/a     13,931    n/a     not kept             ``tile_spine_and_routing``
tile, 70 um spine      placement     -296.4 func   -411 func      n/a     161       n/a     not kept             ``tile_spine_and_routing``
tile, ed1e26e          placement     -717.8 func   -1,615 func    n/a     n/a       n/a     248,888 design       ``tile_first_pass``
tile, ed1e26e          clock tree    -477.4 func   -2,732 func    -88.7   n/a       n/a     not kept             ``tile_first_pass``
tile, ed1e26e          global route  -600.2 func   -59,196 func   n/a     1,277     n/a     not kept             ``tile_first_pass``
tile, ed1e26e          detail route  not read      not read       n/a     n/a       494     not kept             ``tile_first_pass``
tile, retimed          placement     -386.6 func   -507 func      n/a     n/a       n/a     not kept             ``tile_second_placement``
tile, 22ccd69          placement     -180.9 func   -462 func      n/a     233       n/a     248,915 design       ``tile_second_placement``
tile, unbuffered       placement     -209.1 func   -4,913 func    n/a     270       n/a     not kept             ``tile_second_placement``
tile, spread block     placement     -170.2 func   -4,341 func    n/a     255       n/a     not kept             ``tile_second_placement``
tile, wide trees       placement     -34.1 func    -284 func      n/a     212       n/a     not kept             ``tile_third_placement``
tile, padded strip     placement     -34.1 func    -281 func      n/a     1,353     n/a     not kept             ``tile_third_placement``
tile, 25 um strip      placement     -125.9 func   -3,083 func    n/a     4         n/a     not kept             ``tile_third_placement``
tile, repair order     placement     -10.9 func    -11 func       n/a     n/a       n/a     not kept             ``tile_third_placement``
tile, third placement  placement     -71.8 func    -1,066 func    n/a     3         n/a     248,966 design       ``tile_third_placement``
tile, gates pulled     placement     +0.5 func     0 func         n/a     2         n/a     249,156 design       ``tile_third_placement``
tile, routed 22ccd69   clock tree    -467.7 func   not kept       -73.9   n/a       n/a     not kept             ``tile_first_route``
tile, routed 22ccd69   global route  -692.7 func   not kept       -161.5  1,095     n/a     not kept             ``tile_first_route``
tile, routed 22ccd69   detail route  not read      not read       n/a     n/a       159     not kept             ``tile_first_route``
tile, routed 22ccd69   sign-off      -380.8 func   not kept       -120.6  n/a       18      not kept             ``tile_first_route``
tile, e42526a          placement     -66.2 func    -67 func       n/a     n/a       n/a     249,097 design       ``tile_second_route``
tile, e42526a          clock tree    -274.9 func   -1,149 func    -116.4  n/a       n/a     not kept             ``tile_second_route``
tile, e42526a          global route  -578.1 func   -35,063 func   -116.1  0         n/a     not kept             ``tile_second_route``
tile, e42526a          detail route  not read      not read       n/a     n/a       1       not kept             ``tile_second_route``
tile, route repair     global route  -290.7 func   -4,818 func    -121.1  0         n/a     not kept             ``tile_second_route``
slice, 1.5:1 outline   placement     +0.3          0              n/a     n/a       n/a     9,640 + 7,022        ``outline``
slice, 1.5:1 outline   clock tree    -10.4 func    not kept       +4.4    n/a       n/a     not kept             ``outline``
slice, 1.5:1 outline   global route  -13.0 func    not kept       -1.9    0         n/a     not kept             ``outline``
slice, sixth pass      placement     -20.4         -184.9         n/a     n/a       n/a     9,824 + 7,022        ``slice_sixth_pass``
slice, sixth pass      clock tree    -29.9 func    not kept       +1.6    n/a       n/a     not kept             ``slice_sixth_pass``
slice, sixth pass      global route  -16.1 func    not kept       +1.9    0         n/a     not kept             ``slice_sixth_pass``
slice, sixth pass      sign-off      -58.5 func    -652.6 func    -5.6    0         0       10,735 + 7,022       ``slice_sixth_pass``
tile, 2:1 outline      placement     -50.4 func    -121 func      n/a     n/a       n/a     not kept             ``outline``
tile, third pass       placement     -49.7 func    -365 func      n/a     n/a       n/a     not kept             ``tile_third_pass``
tile, third pass       clock tree    -305.5 func   -3,331 func    +9.7    n/a       n/a     not kept             ``tile_third_pass``
tile, third pass       global route  -443.9 func   -35,667 func   n/a     706       n/a     not kept             ``tile_third_pass``
tile, slices lifted    placement     -113.9 func   -4,282 func    n/a     0         n/a     not kept             ``tile_third_pass``
tile, fourth pass      clock tree    -164.5 func   -6,381 func    +10.0   n/a       n/a     251,262              ``tile_fourth_pass``
tile, fourth pass      global route  -221.8 func   -14,501 func   -59.8   0         n/a     251,339              ``tile_fourth_pass``
tile, fourth pass      sign-off      -134.6 func   -6,210 func    -42.6   0         160     not kept             ``tile_fourth_pass``
slice, sixth repaired  before route  +5.2 func     not kept       +10.0   n/a       n/a     not kept             ``slice_repair_stage``
slice, sixth repaired  sign-off      -34.2 func    -247.2 func    -17.6   n/a       0       not kept             ``slice_repair_stage``
slice, rebuilt         repair, own   +5.0 func     not kept       +10.0   n/a       n/a     not kept             ``slice_swap_stage``
slice, rebuilt         before swap   -25.4 func    not kept       -17.7   n/a       n/a     not kept             ``slice_swap_stage``
slice, swapped         sign-off      +1.2 func     0              -6.2    n/a       0       not kept             ``slice_swap_stage``
slice, swap mended     sign-off      +2.6 func     0              +6.0    n/a       0       10,766 + 7,022       ``slice_swap_stage``
tile, sixth pass       placement     -118.6 func   -162 func      n/a     n/a       n/a     not kept             ``tile_sixth_pass``
tile, sixth pass       clock tree    -187.6 func   -525 func      +9.8    n/a       n/a     not kept             ``tile_sixth_pass``
tile, sixth pass       global route  -163.3 func   -664 func      -53.0   0         n/a     not kept             ``tile_sixth_pass``
tile, sixth pass       detail route  not read      not read       n/a     n/a       129     not kept             ``tile_sixth_pass``
tile, sixth repaired   before route  +5.8 func     not kept       +15.0   n/a       n/a     not kept             ``tile_sixth_pass``
tile, sixth rerouted   repair route  -27.2 func    not kept       -25.7   n/a       0       not kept             ``tile_sixth_pass``
tile, sixth swapped    sign-off      +8.2 func     0              +5.4    n/a       n/a     not kept             ``tile_sixth_pass``
tile, sixth mended     mend route    +6.5 func     not kept       -11.5   n/a       0       not kept             ``tile_mend``
tile, sixth mended     sign-off      +6.5 func     0              +5.4    n/a       6       not kept             ``tile_mend``
tile, sixth trimmed    trim route    -12.9 func    not kept       -11.7   n/a       0       not kept             ``tile_trim``
tile, sixth trimmed    sign-off      +4.5 func     0              +5.5    n/a       0       not kept             ``tile_trim``
tile, sixth tuned      tune route    +8.1 func     not kept       +6.2    n/a       0       not kept             ``tile_tune``
tile, sixth tuned      sign-off      +8.1 func     0              +6.0    n/a       0       not kept             ``tile_tune``
tile, rebuilt          placement     -134.7 func   -183 func      n/a     n/a       n/a     not kept             ``tile_rebuild``
tile, rebuilt          clock tree    -180.7 func   -2,436 func    +9.6    n/a       n/a     not kept             ``tile_rebuild``
tile, rebuilt          global route  -116.3 func   -3,367 func    -40.2   0         n/a     not kept             ``tile_rebuild``
tile, rebuilt          detail route  not read      not read       n/a     n/a       138     not kept             ``tile_rebuild``
tile, rebuilt          repair route  -45.4 func    not kept       -31.7   n/a       0       not kept             ``tile_rebuild``
tile, rebuilt          mend route    -16.4 func    not kept       +3.4    n/a       0       not kept             ``tile_rebuild``
tile, rebuilt          trim hold     -16.4 func    not kept       +6.7    n/a       0       not kept             ``tile_rebuild``
tile, rebuilt          tune edit     +6.5 func     not kept       +5.0    n/a       n/a     not kept             ``tile_rebuild``
tile, rebuilt          tune route    +7.0 func     not kept       +6.1    n/a       0       not kept             ``tile_rebuild``
=====================  ============  ============  =============  ======  ========  ======  ===================  ============================

Hold figures of placement rows are with ideal clocks, before any hold
repair, and say little. The tile's rows up to ``tile, own slice views``
read the slices through views written from the slice's RTL or placement,
and every path that crosses a slice pin there is an estimate. The row
``tile, views, func`` reads the views of the slice's first full pass. The
two spine rows read views of the slice's third-pass placement, and their
overflow is the global route probe's, with the slice typed CORE. The rows
of ed1e26e read the third pass's final views. Their placement used the
constraints before e1d0bb8, which time the core reset synchronizer's
clocked paths to the three gated handshakes, and those paths give the
placement's worst slack. The clock tree stage read e1d0bb8's constraints. The detailed route of ed1e26e was stopped after 11
iterations, and its DRC figure is the router's own count. The rows of
22ccd69 and its trials read the constraints of 71a69fc, and their
overflow is the global route probe's. The rows ``tile, routed 22ccd69``
are the second placement on the 15 um strip, taken to GDS, and their
detail route figure is the router's own count after 7 iterations. The
rows of e42526a read slice views rebuilt on the slice RTL of 69d90cd.
The slice rows of the 1.5:1 outline and the sixth pass are on the RTL of
e42526a, the sixth with the synthesis of ``slice_rtl_check``. The tile's
2:1 rows read slice views of the fifth pass's placement (``tile, 2:1
outline``) and of the sixth pass's tree (``tile, third pass``); the third
pass's global route figure is before repair, and the repair's incremental
route stopped. ``tile, slices lifted`` reads the sixth pass's final views,
and its overflow is the route probe's. The fourth pass's area is the
design area of the top's cells, its DRC figure the router's own count, and
its sign-off TNS the sum of the misses. ``slice, sixth repaired`` reads
sign-off's parasitics with placement estimates on the changed nets. ``tile, sixth rerouted`` is the
repair route's own extraction against the repaired slice's views, and
``tile, sixth swapped`` the timing of a sign-off run that was killed
before its end. ``tile, sixth mended`` reads the mend route's own
extraction before its hold swaps, and then sign-off's whole run, which ended
SIGNOFF FAIL on DRC. ``tile, sixth trimmed`` reads the trim route's own extraction
before its hold swaps, and then sign-off's whole run, which ended SIGNOFF
FAIL on a stale pending row for DRC, with the port register skew open.

Pictures
========

``slice_third_pass.png`` is the routed slice of the third pass.
``slice_final.png`` is the routed slice of the first full pass, with the
wires of M5 and M6 drawn over the cells. ``slice_place.png`` is the placed slice of run 3b74030: the six SRAMs in
three mirrored pairs along the south edge, the datapath along the north
(spine-facing) edge with its ports. ``tile_place_second.png`` is the placed tile of 22ccd69, and
``tile_second_route_place.png`` the placed tile of e42526a.
``slice_sixth_pass.png`` is the routed slice of the sixth pass on the
1.5:1 outline, ``slice_repaired.png`` the same slice after its repair stage, and ``tile_outline_place.png`` the placed tile of the
third pass on the 2:1 outline. ``tile_place_base.png`` is the placed
tile's density: eight slices in two rows, the spine between them and the
port strip along the north edge. ``tile_fourth_pass.png`` is the routed
tile of the fourth pass. ``slice_swapped.png`` is the routed slice after
the threshold voltage swap, and ``tile_place_sixth.png`` the placed
tile's density on the sixth pass, and ``tile_sixth_routed.png`` the routed
tile of the sixth pass after its swap, and ``tile_mend_routed.png`` the
same tile after its clock and slew mends, and ``tile_trim_routed.png``
after its clock trim, and ``tile_tune_routed.png`` after its tune on the
slice views from sign-off's parasitics.
