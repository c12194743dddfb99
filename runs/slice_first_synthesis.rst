============================
Slice: first full synthesis
============================

What was run
============

``make slice-synth`` on the slice RTL as it stood when every unit of the
slice first elaborated (``rtl/slice`` and ``rtl/common``), with the flow's
synthesis settings: flops on ``DFFHQNx1`` at LVT, logic mapped by ABC for
delay at 833 ps over LVT, RVT and SLVT at the slow corner, no adder map,
Booth multipliers. The RTL was still being written, so the run on commit
bbb1a22 is listed beside it.

Result
======

The first run's cell report (``reports/1_synth_cells.txt``):

::

    standard cells     76083
      flops            10038
      clock gates      57
      LVT              11113
      RVT              56507
      SLVT             8463 (11.1%)
    cell area um2      9914.7
    macros             6 (7022.4 um2)

======================  ============  ============  ============
Figure                  Plan          First run     bbb1a22
======================  ============  ============  ============
standard cells          28,000        76,083        63,298
flops                                 10,038        9,438
SLVT share              28% at most   11.1%         8.9%
cell area, um2                        9,915         8,324
SRAM area, um2          7,022         7,022         7,022
======================  ============  ============  ============

The first count is 2.7 times the planned 28,000 cells. In a run on the RTL
an hour later (77,085 cells), 4,918 were buffers that ABC inserts, which
leaves 72,166 logic cells, within one and a half times the specification's
56,000 cells for a slice. Of the first run's 10,038 flops, the
accumulator banks hold 1,536, the block sums 1,008, the normalizer's
held entries 1,024 and the sum-of-squares pipeline about 1,500. The RTL of
commit bbb1a22 shares one multiplier among the sums of squares, which
brought the count down to 63,298 cells. The last column is with ABC's
delay target at 833 ps, as in the first run (see the record on the ABC
delay target).

What it decided
===============

The outline is sized from the synthesized area and not from the plan's
estimate. At 54% of cells, taps and SRAMs over the core and an aspect of
1.25, the first run gave a core of 200.0 x 158.2 um (die 202.2 x 160.4 um)
and commit bbb1a22 a die of 191.8 x 153.4 um, where the plan's first
estimate was 160 x 128 um. The SRAM row needs 136.3 um of the width, and
the rest is a column of cells between the weight buffers and the latent
store (53.3 um at bbb1a22). The tile's estimate of 690 x 320 um must grow
with the slice.

What was not checked
====================

Synthesis timing was not judged on its own: ABC's delay target has no wire
or register overhead in it, so slack is read after placement instead.
