=====================================
Slice: first full pass and sign-off
=====================================

What was run
============

The slice flow of commit a73e9eb, from the Kogge-Stone placement of
``slice_prefix_adders`` through scan stitching, clock tree, global route,
detailed route, fill and GDS, then ``signoff run signoff/slice.toml`` in
full, both modes and every check. The flow ran with 6 to 8 threads, and
the sign-off run with ``-j 6`` took 25 minutes. Detailed routing took 65
minutes of that pass. This first pass is run 1 below. The stage scripts
are now make targets (``flow/slice/README.rst``).

Cause and fix
=============

Clock tree. The first tree ended at setup -62.9 ps over 32 ns of TNS, but
every worst path ran from ``scan_en`` to an SE pin, through a 336 ps
buffer tree, against the 81 ps setup of ``SDFHx2``. Sign-off times none
of these paths, since each mode holds ``scan_en`` by case analysis, and
the repair had spent its effort there. With ``scan_en`` held low the same
database was at -36.3 ps, and those paths launched from the register tree
about 60 ps after the clock gates' branches captured them. The stage now
balances the tree's levels across the clock gates, repairs setup with
``scan_en`` held low and repairs hold with it free, so that R8's shift
hops behind clock gates still get hold repair. Global routing repairs in
the same way on its own parasitics.

Detailed routing stopped at ``DRT-0509`` because the deprecated layer
options of ``detailed_route`` are gone. The script now sets the layers
with ``set_routing_layers``.

Netlist names. The scan enable tree's buffers and their output nets had
one name each, which Verilog does not allow and which the scan shift
simulation found. ``build_fanout_tree`` now names the nets apart, and the
final stage renames any net that still shares an instance's name (412 on
this pass, whose placement predates the fix).

SRAM clocks. Sign-off's equivalence check and every simulation of the
final netlist failed, with latent beat 0 wrong in every bench run. The
clock tree stage hung each SRAM on the nearest branch above the leaves of
any tree, and three of the six landed behind the clock gates of a dot
product and of the normalizer. The stage now chooses among the branches
below the SRAM's own clock net only. That second pass is running and has
not been judged.

::

    cts: setup WNS -62.9 ps, hold WNS 6.0 ps over both corners
    cts: setup WNS -11.1 ps, hold WNS 6.2 ps over both corners in func
    grt: setup WNS -35.3 ps, hold WNS 4.6 ps over both corners in func
    [INFO DRT-0199]   Number of violations = 0.
    fail synth/test=b1 | fails from ones: mla_sequencer.sv:1221: Assertion failed
      in mla_tile_tb.dut.u_sequencer.credits_bounded
    fail final/test=workload | MISMATCH [cycle 3162] latent beat 0, record 0

Results
=======

The clock tree and global route rows are func mode, with ``scan_en``
held low. Slack at SS includes SRAM paths, which rest on the SRAMs'
typical-only model and are estimates.

========================================  ==============  ===================
Figure                                    First tree      Run 1
========================================  ==============  ===================
setup WNS after the tree, func            -36.3 ps        -11.1 ps
hold WNS after the tree, both corners     +6.0 ps         +6.2 ps
setup WNS at global route, func           not run         -35.3 ps
global route overflow                     not run         0
detailed route violations                 not run         0
sign-off setup slack, func, SS            not run         -47.0 ps (estimate)
sign-off setup slack, func, TT and FF     not run         +169.6 and +253.9 ps
sign-off hold slack, worst corner         not run         +2.1 ps at FF
sign-off clock skew and latency           not run         75.7 ps, 324.1 ps
cells placed (with taps and fill)         not run         80,317
cell area                                 not run         10,658 um2
utilization (cells and SRAMs over core)   not run         61.3%
wire length                               not run         520,776 um
DRC markers judged                        not run         0
========================================  ==============  ===================

Sign-off's verdict on run 1 was FAIL. The checks structure, antenna,
crossings, placement, macros, grid, routing, drc, lvs, corners,
parasitics, clocks, sdc, constrained, exceptions and mutants failed only
because their rows in ``signoff/pending`` had nothing left to cover, and
those rows are gone. Design, bench, coverage (99.4% of lines, 98.7% of
branches) and size passed. The open checks are in ``signoff/pending``.

The project's scan shift simulation (``make check-scan-shift-slice`` on
``6_final.v``, Icarus, 662 s) shifted 2,423 or 2,424 bits through each of
the four chains and got every one back after 2,359 or 2,360 cycles, with
the inversion that the chain report gives.

Second pass and the repair stage
================================

The second pass starts from the same stitched placement with the SRAM
clock fix. After the tree, func setup is -36.4 ps and hold +6.5 ps, and
after global route -68.7 ps and +2.9 ps, worse than the first pass by 25
and 33 ps. The fix moved three SRAMs onto branches nearer the root, which
clocks them earlier and takes setup margin from the paths into their data
pins. Its detailed route was killed by the kernel for lack of memory at
25.8 GB (``Out of memory: Killed process ... openroad.bin``), 45 minutes
in, while the repair stage below ran beside it. Started again alone on 12
threads, it ended with 0 violations in 54 minutes, and the second pass
then streamed its GDS and wrote its views. Sign-off has not judged it.

``flow/slice/eco.tcl`` (``make slice-eco``) is the repair stage on the
routed database. It extracts the wires, repairs slew, setup in func and
hold, takes the wires off the 724 nets that the repair touched and routes
them again. Run on the first pass's routed database, it read setup at
+48.0 ps and hold at -15.0 ps in func with its own extraction, where
sign-off reads -47.0 and +2.1 ps, so the two extractions disagree and the
stage cannot yet be steered by its own figures. Its detailed route then
grew to 2,096,060 violations at 80% of the first iteration and was
stopped. The incremental global route of a session that reads a routed
database has no congestion map of its own (``GRT-0116`` until
``-allow_congestion``), and the likely cause is that it gave every net new
guides, but this was not confirmed. The final stage still reads the
detailed route, not this stage.

What failed or went unchecked
=============================

* gatesim, equiv, power and ir, through the SRAM clocks above.
* gatesim on the synthesized netlist stops at time 0 when every flop
  starts at one. The top's assertion ``credits_bounded`` is disabled by
  the synchronized reset, which is itself a flop that starts at one, so
  it fires before any reset.
* rtl: 1,039 registers of the normalizer differ from the RTL. Its
  unpacked array ``whole[8]`` of 7 bits is mapped as a memory into flops
  named ``whole[0][0]`` to ``whole[0][55]``, which sign-off cannot pair
  with the RTL's ``whole[i][b]``, and the ``held`` registers that read it
  then differ too. A packed array in the RTL would keep the names.
* slack: 49 endpoints at SS miss by up to 47.0 ps, the worst into an SRAM
  data pin, and electrical: 62 pins at SS are over the 0.32 ns slew
  limit. The flow has no repair stage after detailed routing yet.
* drc ran on 64 of the die's 320 windows, as sign-off draws them, and
  26,048 markers in the 14 rules that stock blocks also break were not
  judged.
