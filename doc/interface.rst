=====================
MLA tile: interface
=====================

This is what you see at the tile's ports and registers. Everything a
testbench needs to drive the tile and predict its outputs is here or in
the specification's stream formats and numerics.

Tile ports
==========

=================  =====  =====  =========================================================
Port               Dir    Bits   Meaning
=================  =====  =====  =========================================================
``clk``            in     1      core clock, 1.2 GHz
``rst_n``          in     1      core reset, asynchronous, active low
``mclk``           in     1      management clock, 250 MHz, asynchronous to ``clk``
``mrst_n``         in     1      management reset, asynchronous, active low
``wgt_data``       in     256    weight beat
``wgt_scale``      in     8      E8M0 scale of the beat's row and block
``wgt_valid``      in     1      weight beat offered
``wgt_ready``      out    1      weight beat taken when valid and ready are both high
``act_data``       in     64     activation or cos/sin beat
``act_scale``      in     8      E8M0 scale of the beat's block
``act_valid``      in     1      activation beat offered
``act_ready``      out    1      activation beat taken when valid and ready are both high
``lat_data``       out    256    latent output beat
``lat_valid``      out    1      output beat offered
``lat_ready``      in     1      output beat taken when valid and ready are both high
``reg_req``        in     1      register request, on ``mclk``
``reg_we``         in     1      1 for a write
``reg_addr``       in     12     byte address; bits 1 and 0 are ignored
``reg_wdata``      in     32     write data
``reg_ack``        out    1      access complete
``reg_rdata``      out    32     read data, valid while ``reg_ack`` is high
``scan_en``        in     1      scan shift enable
``test_mode``      in     1      test mode
``scan_in``        in     36     scan chain inputs
``scan_out``       out    36     scan chain outputs
=================  =====  =====  =========================================================

The ``wgt_``, ``act_`` and ``lat_`` ports are on ``clk``. A transfer takes
place at a rising edge of ``clk`` where valid and ready are both high. The
tile keeps ``lat_valid`` high and ``lat_data`` steady from the cycle it
offers a beat until the beat is taken. After a beat is taken,
``lat_valid`` is low for at least one cycle, so the tile sends at most one
beat every two cycles. ``wgt_ready`` and ``act_ready`` may fall or rise in
any cycle, and a source may drop valid in any cycle, so a stream can pause
anywhere, mid-tile included.

The ``reg_`` ports are on ``mclk`` and use a four-phase handshake. You
raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` steady,
and hold them steady while ``reg_req`` is high.
The tile raises ``reg_ack`` when the access is done, with ``reg_rdata``
valid for a read. You then drop ``reg_req``, and the tile drops
``reg_ack``. The next request may be raised once ``reg_ack`` is low.

Jobs
====

Write the settings, then write 1 to ``CONTROL.START``. The job takes the
cos/sin beats and the GEMV1 activation beats from ``act_``, the weight
tiles from ``wgt_``, and sends its records on ``lat_``. ``STATUS.BUSY``
falls and ``STATUS.DONE`` rises when the last record has been taken. The
tile accepts no activation or weight beat outside a job, and no more than
the job needs.

========================  ====================================================
Stream                    Beats in a job
========================  ====================================================
activation                16 B + (KV_GROUPS + 2 + Q_GROUPS) K_TILES SEGMENTS B
weight                    8 SEGMENTS (KV_GROUPS + 2 + Q_GROUPS) K_TILES
                          + 32 Q_GROUPS HEADS OUT_GROUPS
latent output             (B + 1) (KV_GROUPS + 2 + HEADS OUT_GROUPS)
========================  ====================================================

A GEMV2 tile has 4 Q_GROUPS segments. The latent-store block of query row
group q is 16 + q whatever KV_GROUPS is.

Registers
=========

Registers are 32 bits wide. Bits that a table does not name read as 0.

=======  ===============  ======  ============  =======================================================
Address  Name             Access  Reset         Content
=======  ===============  ======  ============  =======================================================
0x000    ID               R       0x4D4C4131    block identity
0x004    CONTROL          W       0             bit 0 START: begin a job
0x008    STATUS           R       0             bit 0 BUSY, bit 1 DONE, bit 2 ERROR (ERROR is not 0)
0x00C    ERROR            R/WC    0             bits 3:0 code of the first error; a write of any value clears it
0x010    BATCH            R/W     8             B, 1 to 12
0x014    SEGMENTS         R/W     224           segments of a GEMV1 tile, 4 to 224, a multiple of 4
0x018    K_TILES          R/W     4             GEMV1 tiles of a row group, 1 to 4
0x01C    KV_GROUPS        R/W     16            KV row groups, 1 to 16
0x020    Q_GROUPS         R/W     48            query row groups, 1 to 48
0x024    OUT_GROUPS       R/W     16            GEMV2 row groups for each head, 1 to 16
0x028    HEADS            R/W     1             heads, 1 to 16
0x02C    EPSILON          R/W     0x358637BD    FP32, added to the mean square
0x030    INV_N_KV         R/W     0x3B000000    FP32, 1/N of the KV latent
0x034    INV_N_Q          R/W     0x3A2AAAAB    FP32, 1/N of the query latent
0x040    CYCLES           R       0             cycles from START to DONE, counting while BUSY
0x044    GEMV1_BEATS      R       0             GEMV1 activation beats issued to the slices
0x048    GEMV2_BEATS      R       0             GEMV2 beats broadcast
0x04C    GEMV2_CYCLES     R       0             cycles from the first GEMV2 beat to the last, inclusive
0x050    RMS_LATENCY      R       0             bits 7:0 KV loop, bits 15:8 query loop, in cycles
0x054    RECORDS          R       0             records taken at ``lat_``
=======  ===============  ======  ============  =======================================================

START clears DONE, the counters and RMS_LATENCY. A START refused with
BAD_SETTING changes nothing but ERROR. Each beat of GEMV1_BEATS and
GEMV2_BEATS is 256 MACs. Scale-fetch beats at B = 1 are not counted.
During a job GEMV1_BEATS is at most 8 beats behind the activation port, and
RECORDS counts a record once its scale beat has been taken.

CONTROL reads as 0. A write to CONTROL with bit 0 low does nothing and sets
no error, during a job too, and bits 31:1 are ignored. A write to a
read-only register is ignored and is no error. A setting keeps all 32 bits
written, reads back as written, and is checked against its range only at
START.

Error codes
-----------

====  ====================  =====================================================
Code  Name                  Cause
====  ====================  =====================================================
1     START_WHILE_BUSY      START written during a job; it is ignored
2     WRITE_WHILE_BUSY      a setting written during a job; the write is dropped
3     BAD_ADDRESS           an address that the table does not name
4     BAD_SETTING           START with a setting out of its range; no job starts
====  ====================  =====================================================

Only the first error is kept until ERROR is written.

When requests meet
==================

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
a setting written during a job              dropped, error 2; the job uses the settings it started with
START during a job                          ignored, error 1
a counter read while it counts              the value at the ``clk`` edge where the read is done
ERROR written as an error occurs            the write clears first, the new error is then kept
``lat_ready`` held low                      the tile holds its beat; the job pauses once its buffers
                                            are full, and no data is lost
a stream pausing mid-tile                   the job waits; results do not change
an access while the core is in reset        acknowledged within 8 ``mclk`` cycles of the rise of
                                            ``reg_req``; reads give 0, writes are dropped
an access in flight when ``rst_n`` falls    acknowledged within 8 ``mclk`` cycles of the fall, and
                                            a read gives 0, the register's value from before the
                                            reset or, where the core serves it once the reset ends,
                                            its reset value. If ``rst_n`` rises before the fifth
                                            ``mclk`` edge after its fall, which is a core reset
                                            shorter than about five ``mclk`` cycles, the core may
                                            serve the access once the reset ends, and a write then
                                            takes effect. Otherwise writes are dropped
a core reset during a job                   the job ends; all core registers take their reset values
a management reset during an access         the access is abandoned; a write that reached the core
                                            takes effect; the job goes on
an access in the first cycle after a reset  served normally, with the register's real value
==========================================  ==========================================================

The bounds of 8 ``mclk`` cycles hold while the ``clk`` period is at most
the ``mclk`` period.

For a core reset, the first cycle after the reset at the register port is
the ``mclk`` cycle that follows the second ``mclk`` edge after ``rst_n``
rises, where the bridge's own synchronizer releases.

Slice ports
===========

All slice ports are on the spine-facing edge. Their timing is in the
specification's slice interface section.

========================  =====  ====  ==============================================
Port                      Dir    Bits  Meaning
========================  =====  ====  ==============================================
``clk``                   in     1     core clock
``rst_n``                 in     1     synchronous reset, active low, registered
``scan_en``               in     1     scan shift enable
``scan_in``               in     4     scan chain inputs
``scan_out``              out    4     scan chain outputs
``ctl_slice_id``          in     3     instance number, tied by the top
``ctl_batch``             in     4     B
``ctl_inv_n``             in     32    FP32 1/N of the latent being summed
``wt_valid``              in     1     weight beat for this slice
``wt_buffer``             in     1     buffer written
``wt_word``               in     8     word address, 0 to 223
``wt_data``               in     256   weight word
``wt_scale``              in     8     scale byte of the word
``ab_valid``              in     1     activation beat
``ab_kind``               in     2     GEMV, COSSIN or SCALE
``ab_data``               in     64    elements or cos/sin
``ab_scale``              in     8     activation block scale
``ab_token``              in     4     token
``ab_segment``            in     8     segment, or cos/sin beat number
``ab_buffer``             in     1     compute buffer
``ab_first``              in     1     first k-tile of the row group
``ab_row_end``            in     1     last segment of the row group
``ab_sumsq``              in     1     row group adds to the sum of squares
``ab_sumsq_first``        in     1     first row group of the latent
``ab_sumsq_last``         in     1     last row group of the latent
``ctl_valid``             in     1     command
``ctl_op``                in     3     command code
``ctl_token``             in     4     token
``ctl_block``             in     6     latent block
``ctl_arg``               in     28    command argument
``ctl_scale_valid``       in     1     token scale
``ctl_scale_token``       in     4     token of the scale
``ctl_scale_m``           in     24    scale magnitude m
``ctl_rdb_valid``         in     1     GEMV2 read-back request
``ctl_rdb_block``         in     6     latent block
``ctl_rdb_token``         in     4     token
``ctl_rdb_part``          in     2     segment within the block
``res_exp_valid``         out    1     row group end, one token
``res_exp``               out    8     largest biased exponent of the token's results
``res_ss_valid``          out    1     sum of squares, one token
``res_ss``                out    32    FP32 sum of squares
``res_norm_valid``        out    1     normalization maximum, one token
``res_norm``              out    5     leading-one position plus one, 0 for all zero
``res_data_valid``        out    1     command output
``res_data``              out    64    command output
``res_rdb_valid``         out    1     read-back data from this slice
``res_rdb_data``          out    32    read-back elements
``res_rdb_scale_valid``   out    1     read-back scale from this slice
``res_rdb_scale``         out    8     read-back scale
========================  =====  ====  ==============================================
