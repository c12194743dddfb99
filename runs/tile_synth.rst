==========================
Tile: first full synthesis
==========================

What was run
============

``make tile-synth`` on the top's RTL (``rtl/top`` and ``rtl/common``) once
every top unit elaborated, with the slice as a black box taken from its
Liberty view. The settings are the slice's: Booth multipliers, no adder
map, flops on ``DFFHQNx*`` at LVT, and ABC mapping for delay at 833 ps over
LVT, RVT and SLVT at the slow corner. Assertions are left out of synthesis
(``read_slang --ignore-assertions``), since the temporal ones in
``mla_reduction`` and ``mla_sequencer`` stopped elaboration:

::

    rtl/top/mla_reduction.sv:311:5: error: encountered unsupported SVA feature
        $past(ss_port_valid, LOOP_PORT_CYCLES)
    rtl/top/mla_sequencer.sv:1029:5: error: encountered unsupported SVA feature
        ctl_valid |=> !ctl_valid);

The slice's ports came from a provisional view written from its RTL
(``scripts/tile_slice_abstract.py``), because the slice's own views were
not written yet.

Result
======

From ``build/tile/synth_cells.rst`` and ``synth.log``. The second run is the
RTL of an hour later, in which the output packer, the reduction and the
rotary unit had changed; it is the netlist that the placement runs use.

======================  ===========  ==============  ==============
Figure                  Plan         First run       Second run
======================  ===========  ==============  ==============
standard cells          18,000       60,914          47,821
buffers and inverters                11,730          9,874
flops                                15,460          13,328
clock gates                          52              56
SLVT share              28% at most  8.5%            7.4%
LVT                                  16,243          13,997
RVT                                  39,473          30,303
SLVT                                 5,198           3,521
cell area, um2                       8,873           7,167
run time, s                          106             84
======================  ===========  ==============  ==============

The flops of the second run by unit, from their names:

==========================  ======
Unit                        Flops
==========================  ======
``u_output_packer``         3,860
``u_weight_distributor``    1,684
``u_result_collect``        1,602
``u_rotary``                1,315
``u_reduction``             1,302
``u_sequencer``             1,139
``u_activation_broadcast``  940
``u_port_strip``            627
``u_register_file``         491
others                      368
==========================  ======

A run on the RTL of an hour before the first gave 84,819 cells and 14,744
flops, of which 4,658 were in the output packer.

What it decided
===============

The second run's count is 2.7 times the planned 18,000 cells. Without
buffers and inverters it is 37,947 cells, within one and a half times the
36,000 cells of the tile's limits. The output packer holds 29% of
the flops. The spine and port strip have room for them: the cells take
7,167 um2 of about 44,000 um2 outside the slices and channels.

What was not checked
====================

The netlist has not been simulated. Cell area is the synthesized area,
before scan flops, buffering and repair.
