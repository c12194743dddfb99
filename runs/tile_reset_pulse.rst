=========================
Tile: short reset pulses
=========================

What was run
============

A copy of the tile bench outside the repository pulled ``rst_n`` low for
less than two ``clk`` edges halfway through a tile, with both streams
offered, on the frozen RTL (commit 66f5444, RTL of cde37c6). The bench in
the repository now holds the same pulses in its ``core_reset`` run and a
short ``mrst_n`` pulse in its ``management_reset`` run. It was run by
``signoff run signoff/tile.toml --only lock,design,bench`` on commit
ed1e26e with the new bench, and by ``tb/run_bench.sh`` against the old
port strip, register bridge and tile top of 66f5444.

Cause and fix
=============

The specification says that no port accepts a transfer while its domain
is in reset. The port strip gated ``wgt_ready``, ``act_ready`` and
``lat_valid`` with the pin and with ready flops that the registered core
reset clears at the second ``clk`` edge after the pin falls. A pulse that
ends before that edge reopened the ports over ready flops that still held
the job's value, while the synchronizer still held the core in reset. The
bridge's ``reg_ack`` had the same gap on ``mclk``.

The ports are now gated by the synchronizer's output as well as the pin.
That output falls with the pin and rises on the second edge after the pin
rises, so the ports stay closed from the pin's fall until the domain has
left reset, however short the pulse.

The bench's new check opens a window when a reset pin falls and closes it
at the second clock edge with the pin high, counting the edges itself. At
each ``clk`` edge in the window it fails on a weight or activation transfer
or a high ``lat_valid``, and at each ``mclk`` edge on a high ``reg_ack``.
The ``core_reset`` run pulses ``rst_n`` for 0.4 and 1.0 periods, each 0.2
periods after an edge that took weight, activation and latent beats, then
starts a new job and reads every register's reset value. The
``management_reset`` run pulses ``mrst_n`` for 0.4 ``mclk`` periods during
a job. The number of runs stays twelve.

On the old RTL the new check fails with these lines::

    FAIL [cycle 5758] weight beat taken before the core left reset
    FAIL [cycle 5759] activation beat taken before the core left reset
    FAIL [cycle 8085] weight beat taken before the core left reset
    FAIL [cycle 1508] reg_ack rose before the management side left reset
    FAIL [cycle 1510] reg_ack high at an mclk edge before the management side left reset

Results
=======

=============================================  ======================  ======================
Case                                           Old RTL (66f5444)       Fixed RTL (ed1e26e)
=============================================  ======================  ======================
``rst_n`` pulse of 0.4 periods, no edge        2 beats a stream        0 beats
``rst_n`` pulse of 1.0 period, one edge        1 beat a stream         0 beats
``rst_n`` pulse of 2 or 3 periods              0 beats                 0 beats
``mrst_n`` pulse of 0.4 periods                ``reg_ack`` high        passes
sign-off ``lock,design,bench``                 not run                 16 of 16 items pass
=============================================  ======================  ======================

The bench's figures on the fixed RTL are unchanged: 6,631 cycles, 256 MACs
a cycle in GEMV1 and GEMV2, and an RMS loop of 24 cycles.

What failed or went unchecked
=============================

* The ``lat_valid`` part of the check has not been seen to fail. At each
  pulse the latent beat had just been taken, so ``lat_valid`` was low on
  the old RTL too. Holding ``lat_ready`` low to keep a beat waiting stalled
  both streams, since they are idle during the KV records.
* The bad input is the old RTL in a build folder outside the repository.
  No case under ``tests/cases`` holds it, so CI does not see the check
  fail.
* The interface says that an access hit by a management reset is
  abandoned, and leaves open whether a request held across the reset is
  answered again. The bench drops ``reg_req`` inside the pulse and does
  not test that case.
* The pulses were run on the RTL only, not on a gate-level netlist.
