=====================================
MLA KV projection tile: specification
=====================================

The tile computes the multi-head latent attention KV projection for one
HBM3E pseudo-channel of the decode accelerator. For a batch of B decode
tokens (1 to 12) it runs a quantized GEMV over the 7168-wide hidden state,
RMS-normalizes the KV latent and the query latent, rotates the rotary key,
and multiplies the normalized query latent by its head group's absorbed
up-projection weights. Every result leaves the tile as MX INT8.

This document is the plan of record. The bit-exact Python model in
``model/`` is its executable form. Where this text and the model disagree,
both are wrong until one is fixed. Ports and registers, with the outcome of
every request that can meet another, are in the interface description
(``doc/interface.rst``).

Computation
===========

========  =======================  =============================  ======================================
Step      Input                    Weights                        Output
========  =======================  =============================  ======================================
GEMV1     hidden state, 7168       7168 x 2112                    KV latent 512, rotary key 64,
                                                                  query latent 1536
RMS       both latents             none                           each latent times 1/rms of its token
Rotary    rotary key               cos/sin pairs with the token   rotated key
GEMV2     normalized query, 1536   1536 x 512 for each head       latent-space query, 512 per head
========  =======================  =============================  ======================================

Output rows are computed in row groups of 32, and a row group is exactly
one MX block of the output. GEMV1 has 16 KV row groups, 2 rotary row groups
and 48 query row groups, run in that order. GEMV2 has 16 row groups for
each head.

Dataflow
========

Eight identical slices (``mla_slice``) each compute 4 rows of every row
group. A slice's 32 multipliers form four 8-input dot products, one for
each of its 4 rows, over the same 8 activation elements.

A weight tile is what one buffer holds. For each slice it has 4 rows over
up to 224 segments of 8 elements (56 blocks). GEMV1's reduction of 7168
takes 4 k-tiles of 224 segments. GEMV2's reduction of 1536 takes one tile
of 192 segments.

Within a tile the loop is segment outer and token inner. A slice reads one
256-bit weight word (4 rows x 8 elements) and holds it for B cycles. Each
cycle the activation broadcast delivers one segment of one token to all
eight slices, which is 256 MACs for the tile. Loading a tile takes
8 x 224 = 1792 weight beats and computing it takes 224 x B cycles, so at
B = 8 or more the tile sustains 256 MACs a cycle. Below 8 tokens it is
bound by the weight stream.

Each slice keeps an FP32 accumulator for each of its 4 rows and each
token. The four segments of a block are summed as integers and added to
the accumulator once per block. When the last k-tile of a row group ends,
each slice reports the largest exponent of each token's 4 results, the top
reduces these over the slices, and the slices quantize with the returned
block exponent. KV and query results are stored in the slice's latent
store. Rotary key and GEMV2 results go to the top over the ``res_`` ports.

After the last KV row group, the RMS loop computes one scale for each
token, and a normalization pass requantizes the KV latent in place. The KV
latent is then read back to the output while GEMV1 continues. After the
last query row group the query latent is normalized the same way, and
GEMV2 reads it back as its activation stream.

Stream formats
==============

Bits keep the router's order, bit 0 first. Byte i of a bus is bits
8i+7 to 8i.

Weight stream
-------------

Each weight tile is 8 x S beats, where S is the tile's segment count. Beat
8w + s carries word w (0 to S-1) for slice s. Byte 8r + e of the data is
the INT8 weight of the slice's row r (0 to 3) for element e of segment w.
``wgt_scale`` is the E8M0 scale of row (w mod 4) of block (w div 4) of
that slice. In a GEMV2 tile, segment w multiplies elements 8w to 8w + 7 of
the normalized query latent. Tiles follow each other with no gap, in job
order: for each GEMV1 row group, its k-tiles, and then for each head, its
GEMV2 row groups.

Activation stream
-----------------

A job's activation stream begins with 16 cos/sin beats for each token,
token outer. Beat b of token t carries rotary pairs 2b and 2b+1 as four
16-bit fields, each in Q1.14 two's complement. The cos of pair 2b is in
bits 15:0 and its sin in bits 31:16, and those of pair 2b+1 are in bits
47:32 and 63:48. The ``act_scale`` of a cos/sin beat is ignored.

The GEMV1 beats follow. For each row group and each k-tile, segment 0 to
S-1 and within a segment token 0 to B-1, a beat carries the 8 INT8
elements of that segment of that token (element e in byte e) and, in
``act_scale``, the E8M0 scale of its block. The four beats of one block
and token carry the same scale, and the tile uses the one on the block's
last segment. The source replays the hidden state for every row group.

Latent output
-------------

One record leaves for each row group: B data beats in token order, then one
scale beat. Byte i of data beat t is element i of the block for token t.
Byte t of the scale beat is the block's E8M0 scale for token t, and the
bytes from B upward are zero. Records go out in this order: KV latent
blocks 0 to 15, rotary key blocks 0 and 1, then for each head its 16
latent-space query blocks.

Numerics
========

Formats
-------

An MX INT8 block is 32 two's complement INT8 elements and an E8M0 scale
byte X. Element q stands for q x 2^(X - 127 - 6). Inputs may use every
code, -128 and X = 255 included. Scale code 255, NaN in the MX formats, is
not supported as NaN. The tile reads it as 2^128 and gives finite results.
Outputs use -127 to 127, and X = 0 only for a block that is all zero.

FP32 arithmetic follows IEEE 754 binary32 with four exceptions, which
keep the hardware small and make every result a finite number:

* A subnormal input reads as zero.
* An input with exponent field 255 (an infinity or a NaN) reads as the
  largest finite value of its sign. Such codes can reach the datapath only
  through ``EPSILON``, ``INV_N_KV`` and ``INV_N_Q``.
* A result whose exponent falls below the normal range is +0. Every zero
  result is +0.
* A result beyond the largest finite value saturates to the largest
  finite value of its sign.

Addition and multiplication round to nearest, ties to even. Every
operation named below rounds once. The range is checked after rounding,
so a result that rounds up to 2^-126 is normal and one that rounds up to
2^128 saturates.

Block products
--------------

For a row r and a token t, a block's integer sum S is the sum of its 32
products w x a, which is exact in 21 bits. Its value is
S x 2^(Xw + Xa - 266), where Xw is the row's weight scale and Xa the
token's activation scale. This converts to FP32 exactly, then the range
rules apply. The first block of a row group's first k-tile loads the
accumulator with the block's value, and every later block adds it.

Block exponent
--------------

The shared exponent of a block of FP32 results is the largest biased
exponent field among them, and 0 when all are zero. With that exponent X,
each result x = M x 2^(e - 150), where M is the 24-bit significand and e
the biased exponent, is quantized to q = round(M / 2^(X - e + 17)),
rounding half to even on the magnitude, clamped to 127 and given x's sign.

Sum of squares and scale
------------------------

At the end of every KV or query row group each slice forms, for each
token, ((x0 x0 + x1 x1) + (x2 x2 + x3 x3)) x (1/N) over its four results
and adds it to its running sum for that latent. The first row group of a
latent loads the sum. 1/N is the register of the latent (``INV_N_KV`` or
``INV_N_Q``).

The top adds the eight slices' sums as ((s0 + s1) + (s2 + s3)) +
((s4 + s5) + (s6 + s7)) and adds ``EPSILON``, giving v. The scale of the
token is an approximation of 1/sqrt(v), held as a 24-bit magnitude m and
a signed exponent f: the scale is m x 2^(f - 24).

The reciprocal square root works on fixed-point values. Let v have biased
exponent ev and significand 1.mv. For an even unbiased exponent
u = ev - 127, t = 1.mv and f = -u/2. For an odd one, t = 2 x 1.mv and
f = -(u - 1)/2. So t lies in [1, 4) and 1/sqrt(t) in (0.5, 1].

#. A seed table of 128 entries, indexed by the parity of u and the top 6
   bits of mv, returns A = 1.5 y0 and C = 0.5 y0^3 with 24 fraction bits.
   y0 is 1/sqrt of the centre of the entry's interval. The table is
   generated by the model (``model/rsqrt_table.py``).
#. T is t with 23 fraction bits (25 bits). P = (T x C) >> 23 has 24
   fraction bits.
#. y1 = A - P. m is y1 clamped to the range 0 to 2^24 - 1.

When v is zero or negative the scale is zero (m = 0 and f = 0). The
relative error of the scale is below 2^-14, which the model's unit tests
measure.

Normalization
-------------

A stored element q of a block with raw exponent X, in a token with scale
(m, f), becomes y = P x 2^(X + f - 157) with P = q x m, computed exactly.
The block's new exponent is X' = k + X + f - 30, where k is the position
of the leading one of the largest ``|P|`` in the block. X' is 0, and the block
all zero, when every P is zero or X' < 1. X' is 254 when it would exceed
254. Each element becomes round(P / 2^s) with s = X' - X - f + 24, rounded
half to even on the magnitude, clamped to 127 and signed. The shift s is
applied as 0 when it is negative and as 63 when it is larger.

The exponent is chosen from the normalized block itself. A block whose
normalized maximum falls below the raw block's binade gets the lower
exponent and keeps its precision.

Rotary key
----------

Rotary pair p is key elements 2p and 2p+1. Rotary row group j (0 or 1)
holds pairs 16j to 16j+15, so each pair lies in one slice: slice s holds
pairs 16j + 2s and 16j + 2s + 1. With the block's raw exponent X and the
pair's cos c and sin n in Q1.14, the integers

* Y(2p) = q(2p) x c - q(2p+1) x n
* Y(2p+1) = q(2p) x n + q(2p+1) x c

stand for Y x 2^(X - 147). The rotated block's exponent is X' = k + X - 20,
with k the leading-one position of the largest ``|Y|``, and the same zero and
saturation rules as above. Each element becomes round(Y / 2^s) with
s = X' - X + 14, half to even, clamped to 127 and signed. A negative s is
a left shift, which is exact.

Memories
========

Each slice has four ``fakeram_256x128`` (two weight buffers of two macros
each) and two ``fakeram_256x64`` (the latent store). That is 48 macros in
the tile. The RTL reaches them only through the wrappers ``sram_256x128``
and ``sram_256x64``.

Weight buffer
-------------

A buffer is 256 words of 256 bits at one address in both of its macros.
Words 0 to 223 hold weight words. Scale word k (address 224 + k, k = 0 to
6) holds the scales of words 32k to 32k + 31, the scale of word w in byte
(w mod 32). Buffers alternate by tile: tile n of the job goes to buffer
n mod 2.

The slice reads a weight word once per segment, on its token 0 beat, and
holds it for the segment. It reads the scale word of a block on the
block's token 1 beat. At B = 1 there is no token 1 beat, so the top sends
one scale-fetch beat ahead of every block.

Latent store
------------

The latent store is 512 words of 64 bits, words 0 to 255 in the first
macro and 256 to 511 in the second. Latent block b is KV block b for b < 16
and query block b - 16 for b from 16 to 63.

=====================  ==================================  =====================================
Words                  Content                             Address
=====================  ==================================  =====================================
0 to 383               the slice's 4 elements of block b   6b + t div 2; bytes 0-3 for even t,
                       for tokens t and t+1                bytes 4-7 for odd t
384 to 479             scales of block b, tokens 2k and    384 + 6 (b div 4) + k, byte 0 even
                       2k+1, kept by slices s with         token, byte 1 odd token
                       s mod 4 = b mod 4
480 to 503             cos/sin of the slice's two pairs    480 + 2t + j
                       of rotary group j for token t
=====================  ==================================  =====================================

Each block's scales are kept by two slices, b mod 8 and (b + 4) mod 8.
During GEMV2 the two slices that send a segment's data are never both
keepers, so the other keeper sends the scale in the same cycle. The store
has no byte write, so a word is always written whole: a slice pairs two
tokens before it writes.

Units
=====

Slice
-----

* Weight buffer control: writes, scale-word packing, reads and the buffer
  select.
* MAC array: 32 multipliers, four 8-input trees, integer block sums,
  block scaling, FP32 accumulators for 4 rows x 12 tokens.
* Result unit: block exponent, sum of squares, quantizer, latent store,
  normalization, read-back.

Top
---

* Port strip: registers and handshakes of the three north interfaces.
* Weight distributor: the weight bus along the spine, one slice a beat.
* Activation broadcast: the activation port or the GEMV2 read-back,
  pipelined to all slices with a valid and tags.
* Result collection: the slices' ``res_`` ports into the rotary unit and
  the output packer, which also carries the KV read-back.
* Sequencer: job state, counters, buffers, command issue and pauses.
* Reduction: exponent max trees, FP32 sum-of-squares tree, reciprocal
  square root, scale broadcast.
* Rotary unit and output packer.
* Register port: a handshake bridge from ``mclk`` and the register file on
  ``clk``.
* Reset synchronizers.

Port strip and output queue
---------------------------

Each handshake pin reaches one flop or a very few, so that the port
budgets hold with the strip's wires. The ``wgt_`` and ``act_`` ports take
a beat into a register whenever valid and ready are both high. Their
credit counters, which the sequencer fills, count the registered beats a
cycle later. The next ready flag therefore takes off the beat taken in
the current cycle, if any, as well as the registered one. With valid held
high the port takes a beat every cycle while credits last, and at the
last credit ready stays high until a beat is taken.

The next ready flag compares the credits, with the grant added and the
beats not yet taken off, with 0, 1 and 2. The registered beat and this
cycle's transfer (valid and ready), which come from the pins across the
strip, select among the three results last.

The ``lat_`` port has one output register, which drives ``lat_data``
directly. Its data flops take the queue head in every cycle that
``lat_valid`` is low, whether the head is valid or not, so that their
enable is the valid flop alone. ``lat_data`` is steady only while
``lat_valid`` is high. ``lat_ready`` reaches only ``lat_valid`` and the
record flag. After a transfer the register is empty for one cycle, so the
port offers at most one beat every two cycles. A record of B + 1 beats
then takes at least 2B + 2 cycles, far below the row group's compute time.
KV and rotary records can take longer, since they leave at the pace of the
KV read-back and of the rotary unit.

The output packer's queue holds 13 beats, one record at B = 12. A
one-hot read select, one flop for each entry, picks the entry to read, and
the entries meet in an OR. The head is moved into a head register, which
the rotary unit copies and overwrites with the rotated beat, and from
which the port register takes beats that are not raw. The head register
is loaded only while it is empty, so after the port takes a beat the next
one enters a cycle later, while the port register is still full. The
queue's credits return as beats enter the head register.

The rotary unit announces each write a cycle ahead from a flop, and the
packer registers the announcement beside the head register, where it
selects the head's data. A rotated data beat is written in the cycle that
follows the unit's last step. The scale beat of a rotary record
waits one cycle more in the unit, so that its announcement can come from
a flop.

Slice interface
===============

Every slice input is registered at the slice edge and every slice output
comes from a register, so paths across the boundary run flop to flop. The
top registers its end of each port too. Cycle numbers below count at the
slice's ports: a command present on ``ctl_`` in cycle c has its outputs on
``res_`` in the cycle stated.

Activation beats
----------------

``ab_valid`` marks a beat of kind ``ab_kind``:

==========  ====  ===========================================================
Kind        Code  Action
==========  ====  ===========================================================
GEMV        0     multiply segment ``ab_segment`` of token ``ab_token``
COSSIN      1     write ``ab_data`` at word 480 + 2t + (b div 8), t =
                  ``ab_token``, b = ``ab_segment``, if b mod 8 is the slice
SCALE       2     read the scale word of block ``ab_segment`` div 4
==========  ====  ===========================================================

On a GEMV beat, ``ab_buffer`` selects the compute buffer. ``ab_first``
marks the row group's first k-tile, whose first block loads the
accumulators. ``ab_row_end`` marks the last segment of the row group, whose
block ends the row group. ``ab_sumsq``, ``ab_sumsq_first`` and
``ab_sumsq_last`` mark a row group that adds to the sum of squares, the
first of its latent and the last of its latent. The slice reads these
flags on the block's last segment.

Row group end
-------------

When a row group ends, the slice presents each token's largest biased
exponent on ``res_exp`` with ``res_exp_valid``, one token a cycle in token
order. After the last row group of a latent it presents each token's sum
of squares on ``res_ss`` with ``res_ss_valid``, in token order, at most one
token every four cycles, in the cycle given under latencies below. One
multiplier squares the four results of a token on successive cycles, a
second one applies 1/N and one adder does the sums, so the unit takes a
token every four cycles.

Commands
--------

``ctl_valid`` carries one command a cycle. Commands that use the latent
store or ``res_data`` must be at least 2 cycles apart. Such a command uses
the store in cycles c+3 and c+4 and presents its outputs in cycle c+6 (and
c+7 for a second one).

=============  ====  =================================  ==========================================
Command        Code  Fields                             Action and outputs
=============  ====  =================================  ==========================================
QUANT          1     token, block, arg[7:0] = X,        quantize the token's 4 results with X; with
                     arg[8] = to ``res_``               arg[8] = 0 store them in block, else
                                                        present them on ``res_data[31:0]`` at c+6
READ_DATA      2     token, block                       ``res_data[31:0]`` = the token's 4 bytes
READ_SCALE     3     token (even), block                keepers: ``res_data[15:0]`` = the scales of
                                                        the token pair
READ_COSSIN    4     token, arg[0] = j                  ``res_data[63:0]`` = word 480 + 2t + j
NORM_READ      5     token (even), block                products P of the token pair;
                                                        ``res_norm`` = k+1 (0 for all zero) for
                                                        token 2k at c+8 and 2k+1 at c+9; keepers
                                                        present the raw scales on
                                                        ``res_data[15:0]`` at c+7
NORM_WRITE     6     token (even), block, arg[7:0] =    requantize the oldest NORM_READ's pair
                     X'0, arg[15:8] = X'1, arg[21:16]   with these exponents and shifts and write
                     = s0, arg[27:22] = s1              it back; keepers write X'0 and X'1
=============  ====  =================================  ==========================================

QUANT to the store holds an even token's bytes and writes the word with
the odd token, or alone when the even token is B-1. NORM_READ and
NORM_WRITE work on token pairs in the same way. The slice holds up to four
NORM_READ results, and the top never has more outstanding.

A NORM_WRITE comes at least 6 cycles after its NORM_READ. NORM_READ
reads the pair's scales in cycle c+4.

The scale of each token arrives on ``ctl_scale_valid``,
``ctl_scale_token`` and ``ctl_scale_m``, separately from the commands, and
is in the slice's scale register two cycles later. The slice needs no
exponent f, because the top forms X' and the shifts.

GEMV2 read-back
---------------

A request on ``ctl_rdb_valid`` names a block, a token and a part p (0 to
3), the segment within the block. Slices 2p and 2p+1 present the token's
4 bytes on ``res_rdb_data`` in cycle c+3, and the keeper of the block that
is neither of them presents its scale on ``res_rdb_scale``. One request
may come every cycle. Nothing else uses the latent store while GEMV2
reads.

Latencies and store details
---------------------------

These points complete the slice interface section. Cycle numbers count at
the slice ports, as there.

======================================  ==============================================================
Event                                   Cycle
======================================  ==============================================================
``res_exp`` of token t                  a + 13, where a is the cycle of token t's beat of the row
                                        group's last segment
``res_ss`` of token t                   10 cycles after its ``res_exp``
token t's accumulators overwritten      at the end of a' + 11, where a' is the cycle of token t's
                                        beat of segment 3 of the next row group's first block
latest QUANT of token t                 a' + 10
first sum-of-squares read of token t,   the first cycle at or after token t's ``res_exp`` that is 4
s(t)                                    or 8 cycles, or 12 or more, after s of the token before it
last sum-of-squares read of token t     s(t) + 3, no later than a' + 11
``res_ss`` of token t                   s(t) + 18
``res_norm`` of a NORM_READ in cycle c  c + 8 for the even token, c + 9 for the odd token
======================================  ==============================================================

QUANT to the store also keeps the block exponent. When the odd token's
QUANT completes a pair, the keepers of the block write the scale word
(byte 0 the even token's X, byte 1 the odd token's) in cycle c+3, and every
slice writes the data word in cycle c+4. When the even token is B-1, its
QUANT writes both words alone, with zero in the odd halves. NORM_WRITE
writes in the same way, the keepers' scale word in c+3 and the data word
in c+4. NORM_READ thus presents the exponents that QUANT wrote, and READ_SCALE and the GEMV2
read-back present those that NORM_WRITE wrote.

NORM_READ of a pair whose odd token is B (B odd) presents one ``res_norm``
beat, for the even token, in cycle c+8. The keepers' scales in cycle c+7
then have zero in bits 15:8.

In a GEMV2 read-back exactly one slice presents the scale: slice b mod 4
when it does not send data for the request, and slice b mod 4 + 4
otherwise.

At B of 2 or more, the slice reads a block's scale word on the token 1
beat of the block's first segment. At B = 1 the SCALE beat of a block must
come after the last beat of the previous block. The slice takes the row
scales with the weight word into its pipeline, so the next block's scale
word may arrive as soon as the previous block's beats have been received.

A slice's weight beats must be at least 2 cycles apart, because the scale
word of a block is written in the cycle after the block's last word. The
distributor's spacing of 8 cycles meets this.

Settings
--------

``ctl_batch`` (B), ``ctl_inv_n`` (1/N of the current latent) and
``ctl_slice_id`` (tied to the instance number by the top) are held steady
while they are used.

Sequencing
==========

The sequencer issues at most one command a cycle. Quantization has the
highest priority, then the normalization pass, then read-back.

* A slice's accumulators for a token are loaded again by the next row
  group's first block, 4 x B beats after they were finished. The token's
  QUANT must arrive before that. For B below 6 the broadcast pauses at each
  row group boundary until the last QUANT of the ending row group is
  issued.
* The broadcast also pauses at a row group boundary when the ending row
  group sends results to the output and the output path cannot yet take
  its record. Rotary records wait until the KV records have been sent.
* The KV normalization pass and the KV read-back run during the rotary and
  query row groups. The query normalization pass runs after the last query
  row group, while GEMV2's first tile loads, and GEMV2 begins when it ends.
* A buffer is free for the next tile once its last word and scale reads
  have reached every slice.

RMS loop
--------

The loop runs once per latent. Tokens arrive at most one every four
cycles, because each slice's sum-of-squares unit takes a token every four
cycles, so the top shares three FP32 adders among the seven adds of the
tree and the epsilon add. The order of the additions is the one given
under numerics. At SS an FP32 add or a 24 x 24 multiply takes 3 cycles. A
table lookup, a fixed-point subtract with its clamp, an operand register
or a wire stage takes 1. The first level reads its operands from
registers. A later add takes each operand from a register that stands in
place of the last register of the adder before it, so no operand register
or wait remains after the first level.

The first adder reads only the column registers. Each input of the second
adder is the OR of registers, one loaded from the column registers for the
first level and the others from an adder's result or epsilon for a later
level. Each holds a value only in the cycles of its samples and zero
otherwise, so no multiplexer select reaches an adder input. The second
adder adds epsilon to its own result, so that this operand does not cross
from one adder to another. The three-stage adder
compares exponents and orders the operands in its first stage, aligns and
subtracts in the near path in its second, and normalizes and adds in the
far path in its third.

=================================================================  ======
Stage                                                              Cycles
=================================================================  ======
slice port register to the column register                         1
operand registers of the two shared adders                         1
first level, (s0 + s1) and (s2 + s3), then the other two pairs     4
second level in the third adder                                    3
third level in the second adder                                    3
plus epsilon in the second adder                                   3
seed lookup (1), T x C (3), subtract and pack (1)                  5
scale broadcast to every slice                                     2
slice input register and scale register                            2
Total                                                              24
=================================================================  ======

Each adder takes its operands in cycles that differ modulo 4 and lie
within 12 cycles of each other, so that tokens 4, 8, or 12 and more
cycles apart never meet in an adder.

The limit is 24 cycles, which the loop meets with no margin. The top
measures the loop from the ``res_ss``
beat of token 0 at the slice ports to the scale register of token 0, and
keeps it in the register ``RMS_LATENCY``. An assertion on the same ports
checks every token. The 1/N of the KV latent gives way to the query's
when the KV latent's last ``res_ss`` reaches the column registers.

Clocks, resets and modes
========================

==========  ========  ====================  ============  ================================
Clock       Port      Period in ``func``    In ``shift``  Domain
==========  ========  ====================  ============  ================================
core        ``clk``   0.8333 ns (1.2 GHz)   10 ns         all but the register bridge's
                                                          management side
management  ``mclk``  4 ns, asynchronous    10 ns         register bridge, management side
==========  ========  ====================  ============  ================================

Either clock may run slower than its rated frequency, in any ratio to the
other. The interface description's section When requests meet gives the
bound on a register access during a core reset and the clock ratio that
it needs.

``rst_n`` resets the core and ``mrst_n`` the management side. Both are
asynchronous and active low at the tile. Each is synchronized in its own
domain by the ``sync_reset`` wrapper, which asserts at once and releases on
the clock. The logic uses the synchronized reset synchronously, because
ASAP7's scan flip-flops have no asynchronous reset. A slice takes ``clk``
and a registered synchronous ``rst_n`` from the top, which it registers
again at its edge. Its state therefore follows the pin one cycle late, and
the sequencer sends it no command until that cycle has passed.

No port accepts a transfer while its domain is in reset, from the fall of
its pin to the second clock edge after the pin rises, where the
synchronizer releases. ``wgt_ready``, ``act_ready`` and ``lat_valid`` are
gated by ``rst_n`` and by the core synchronizer's output at the port, and
``reg_ack`` by ``mrst_n`` and the management synchronizer's output. The
pin closes them in the cycle it falls, and the synchronizer keeps them
closed after a pulse too short to reach the registers.
The ``clock_gate`` wrapper opens while its domain is in reset, so that no
gated register misses the reset.

A core reset alone ends any job, clears every core register to its reset
value, and leaves the management side running. While the core is in
reset, the bridge answers register accesses at once, reads as 0 and drops
writes. A management reset alone abandons the access in flight and leaves
the job running. A write that had already reached the core takes effect.

Modes are ``func`` and ``shift``. Shift runs ``clk`` and ``mclk`` at
100 MHz with ``scan_en`` and ``test_mode`` high. Scan is full, with
``SDFHx*`` flip-flops, whose QN output makes chains invert, and ``ICGx*``
clock gates whose SE pin is tied to ``scan_en`` alone. Chains stay in one
clock domain and none ends on a synchronizer's first stage. The six
stages of the tile's three reset synchronizers (``u_sync_core_reset``,
``u_sync_manage_reset`` and the register bridge's ``u_sync_core_reset``)
are not scan flops. They need none, because ``test_mode`` bypasses each
synchronizer and passes its reset pin straight to the logic, and the kit
has no scan flop with an asynchronous set or reset. Every other flop is a
scan flop on a chain. Each slice has
4 chains. The tile has 36: chains 0 to 31 are the slices' (slice s, chain
c is tile chain 4s + c), and chains 32 to 35 are the top's, 32 on ``mclk``
and the rest on ``clk``. Each slice chain leaves the tile through an AND
with ``scan_en``, so that in ``func``, where ``scan_en`` is held low, its
``scan_out`` port is a constant. The flow's constraints leave ``scan_en`` and
``test_mode`` free, so that shift paths behind clock gates are timed and
repaired. Sign-off's modes hold them by case analysis.

In ``func`` the setup check from every ``scan_in`` port is cut, and its
hold check stays. Each scan input reaches only SI pins of scan flops,
directly or through a slice's ``scan_in``, so with ``scan_en`` low no
register takes it in. The slices' timing views carry the scan input arcs
of ``shift`` in every mode, and without the cut the tile's clock tree stage
read its worst setup on these paths (-238.1 ps into ``u_slice_5`` on the
fourth pass). The
floorplan and scan check proves the fan-out at both levels (item
``scan/inputs``), and the flow cuts the same paths in its repair stages.

Clock tree targets
------------------

A path between two registers pays the uncertainty (25 ps for setup, 8 ps
for hold), the skew between their branches, and the 5% derate on each
clock path below the point where the two part. For two branches each L
deep below that point, the derate costs 0.1 L on setup and again on hold.
Port budgets count from the mean clock arrival at the registers, so every
port register must lie within 5% of the period (41.7 ps) of that mean at
every corner. The branches are balanced to within the setup uncertainty
of each other, so that a path between branches pays at most twice the
uncertainty before the derate. The derate on the deepest split, just
below the trunk's root, is held to 5% of the period, which allows 417 ps
below the root. With about 100 ps from the ``clk`` pin to the root (an
estimate, not measured), the mean insertion delay may be 520 ps at SS. A
slice's registers are clocked its view's insertion delay after its
``clk`` pin, so the pin is reached that much before the mean of the top's
registers.

================================================  ==========================================
Figure                                            Target
================================================  ==========================================
port register arrival, from the mean of ``clk``   within 41.7 ps, at SS and at FF
registers
spread of the branch means                        25 ps, at SS and at FF
mean insertion delay of the ``clk`` registers     520 ps at SS
slice ``clk`` pin, ahead of that mean             the view's insertion delay, within 25 ps
``mclk`` register clock pin slew                  60 ps at TT
================================================  ==========================================

The tree is a trunk of buffers along the spine's centre line with matched
branches to the four columns of slice ``clk`` pins, the spine's sections
and the strip, and a tree of its own for ``mclk`` (``flow/tile/README.rst``).
The clock tree stage measures each figure at SS and FF
(``cts_clock_report.txt``), and ``runs/tile_clock_tree.rst`` gives the
first results.

Floorplan
=========

The tile is two rows of four slices with a horizontal spine between them.
The north row is mirrored so that every slice faces the spine, and a port
strip runs along the north edge.

=========================  ===========================  =============================================
Region                     Planned                      Holds
=========================  ===========================  =============================================
slice                      about 212 x 140 um (1.5:1,   6 SRAMs upright along the far edge in three
                           long side on the spine)      mirrored pairs, pin sides facing a 12 um
                                                        channel, read data toward the spine; datapath
                                                        in a band along the spine edge and a column
                                                        beside the macros
channel                    12 um at most                routing only, no cells
spine and port strip       about 160 um together        distributor and broadcast pipelines,
                                                        sequencer, reduction, rotary unit, packer,
                                                        register bridge, room for 2,000 ECO cells;
                                                        port registers and handshakes in the strip
tile                       about 888 x 444 um (2:1)
=========================  ===========================  =============================================

Utilization counts standard cells, taps and macros over the core. A slice
starts at 54%, and its outline follows from its synthesis at an aspect
ratio of 1.5:1, long side on the spine. The tile is four slices and three
channels wide, and its height is half its width. The spine and the port
strip therefore share the height that the two slice rows leave, about
160 um.

An earlier outline held the slice to about 1.25:1 and the tile to about
2.15:1. It came from a wrong estimate that two rows of four slices and a
spine could not give both a 1.5:1 slice and a 2:1 tile. A taller spine
gives both, and the outline above corrects it.

The outline is held to these targets. The two area goals stand in the
sign-off limits from RTL freeze on, and the project's floorplan check
(``scripts/check_floorplan.py``) measures the aspect ratios on the placed
database.

=========================  ==============================  =====================================
Figure                     Target                          Checked by
=========================  ==============================  =====================================
slice aspect ratio         1.5:1 within 5%                 floorplan check, ``aspect``
tile aspect ratio          2:1 within 5%, long side north  floorplan check, ``aspect``
slice die area             30,500 um2 at most              sign-off goal ``die_area_um2``
tile die area              402,000 um2 at most             sign-off goal ``die_area_um2``
=========================  ==============================  =====================================

A slice at 54% and 1.5:1 takes 29,840 um2, and the slice's limit allows
for the snap to the track and row grid. Four of the largest such slices,
three channels and the margins are 895 um wide, and 2:1 then gives about
400,500 um2, hence the tile's limit. The measured sizes of the new outline
are left to the run records of its passes.

The split of the 160 um between the spine and the strip is set from the
congestion map of the global route probe and from the timing of the
paths that cross it. Every north pin's wire runs along the strip to the
port register block, since over the north row only M7 is free and it runs
north to south, so the strip is made as tall as those wires need. At
15 um its horizontal tracks overflowed over the block
(``runs/tile_first_route.rst``). The spine takes the rest and is never
less than 70 um, since at 40 um its centre carried more east-west wires
than its layers hold (``runs/tile_spine_and_routing.rst``). The top's
logic, which in a 70 um spine was a band crowded at its centre, is placed
as a compact block around the reduction, with the rotary unit and the
packer to the east and the register bridge to the west.

Each north bus spans what its pin count and pitch need, not a third of the
edge, in the router's order from west to east. The ``act_`` and ``lat_``
spans lie side by side beside the port register block, activation west of
latent in the base, so that the frozen port flops reach both pin orders.
The floorplan check holds the buses to this order and requires the two
spans to stand at most two pin pitches apart.

The slice routes on M1 to M6 with its supply pins on M6. The tile routes
signals on M1 to M7, and M8 and M9 carry its power mesh (see the power grid
section). At most 28% of the cells at each level are SLVT. LVT is the base
Vt.

The SRAM inputs need 50 ps of hold at every corner. Their clock comes from
an early branch of the slice's tree, so that the write and address
registers meet hold without delay cells.

Power grid and IR drop
======================

The tile is fed from a bump array above it. Its grid carries the current
down to the slices' M6 supply pins and to the rails of the top's cells.
Each row of the table gives one VDD strap and one VSS strap in every pitch.

=========  ===========  ============  ==========================================================
Layer      Strap width  Pair pitch    Use
=========  ===========  ============  ==========================================================
M1, M2     0.018 um     0.54 um       rails along the standard cell rows
M5         0.12 um      5.4 um        straps between the slices, vertical
M6         0.288 um     5.4 um        straps between the slices, horizontal
M7         0.544 um     10.8 um       straps over the whole tile, vertical, with via arrays onto
                                      every M6 supply pin of the slices
M8         1.8 um       6.0 um        mesh, horizontal
M9         1.8 um       6.0 um        mesh, vertical, and the tile's supply pins under the bumps
=========  ===========  ============  ==========================================================

Bump array
----------

The bump array is an integration assumption, and the integration notes
repeat it. The tile assumes a micro-bump array at 45 um pitch with square
pads of 25 um, as on a silicon interposer beside the HBM stacks. Every bump
over the tile is a supply bump, and VDD and VSS alternate along both rows
and columns. The array's first bump lies half a pitch in from the tile's
south-west corner, and only bumps whose whole pad lies on the tile feed it.
At the M8 and M9 pitch of 6 um, every pad lies over at least four M9 straps
and four M8 crossings of its own rail, wherever the array lies against the
tile.

Sign-off feeds each rail at the M8 to M9 via arrays of that rail under each
of its pads, not at one point a bump, since M9 is thin and a pad's width
carries current. The feed points are in ``signoff/tile_bumps.toml``,
which ``flow/tile/bumps.tcl`` writes from the floorplan's grid. After a
change to the grid, the outline or the bump array, ``make tile-bumps``
writes the file again, and ``make check-tile-bumps`` compares the
committed file with the floorplan.

IR drop
-------

Static IR drop is at most 3% of the supply on each rail, at the power of
the workload, with 8 mW for each ``fakeram_256x128`` and 5 mW for each
``fakeram_256x64``. The drops of the slice and the tile add, so the limit is
shared between the levels, and the tile's share is taken at the slices' M6
supply pins, where the two levels meet.

=============================================  =====  ==============================================
Drop                                           Limit  Measured by
=============================================  =====  ==============================================
inside a slice, from its M6 supply pins        1%     the slice's sign-off (ir check)
tile, at the slices' M6 supply pins            2%     ``scripts/ir_share.py``, from the tile's
                                                      voltage map
tile, at the top's own cells                   2%     ``scripts/ir_share.py``, from the same map
slice and tile at the supply pins, summed      3%     ``scripts/ir_share.py``
=============================================  =====  ==============================================

The tile's sign-off cannot give its share directly. Its solver draws each
slice's whole current at the middle of the slice's M6 pin strips, all tied
into one node, so the drop it reports there holds the slice's current
running along its own M6 pins to that node, which the slice's 1% already
counts.
The IR share script reads the tile's voltage and current maps from
sign-off's ir check. It starts at each slice's node, walks out along every
pin strip with the solver's own segment currents and the pin layer's sheet
resistance, and takes the worst drop at the nodes where the tile's V6
arrays land on the pins. The figure at the slice's node is printed and not
judged.

Port revision
=============

The router's next revision raises the ``wgt_`` input delay to 440 ps and
the ``lat_`` output delay to 450 ps, and moves the latent-out bus to the
middle third of the north edge, where it trades places with activation
in. Bit order is kept. Both revisions ship.

The revision is a scripted ECO on the routed base tile. The clock tree,
the port flops, the slice master and its placement are frozen. At most
2,000 top-level cells are added or moved, and no latency is added. The
base therefore places the ``act_`` and ``lat_`` port registers near the
boundary between the middle and east thirds of the port strip, so that
both pin orders are in reach, and leaves room for buffers there. The base
routes its strip wires on M4 and M6, which the ECO rips up and reuses.

The ECO runs in this order on the base's final database, with sign-off's
parasitics of the base:

#. Move the ``lat_`` and ``act_`` pins to the revised plan, keeping every
   other pin where the base has it.
#. Remove the chain of single-load buffers between each moved pin and its
   port register or gate, so that each moved pin meets its logic directly.
#. Hold every cell outside the paths from the moved pins to their
   registers by dont_touch.
#. Buffer each moved port, repair slew with a 10% margin, repair setup in
   func by sizing and buffering, then repair hold and slew again, since
   each faster path needs its hold and transition rechecked.
#. Legalize the new and resized cells with every other cell locked, and
   stop if a register, clock gate, clock tree cell or slice moved or
   changed, or if more than 2,000 cells were added or moved.
#. Route the touched nets alone, globally and in detail, then fill and
   write the GDS.

The stage reports the cells added, resized and moved and the nets routed
again. On the tile's second routed pass, its repair part took the
latent-out group from -120.9 to -108.8 ps with 1,189 cells added or moved
(``runs/tile_rev2_eco.rst``). It has not yet run on a base that passes,
so the revision has no sign-off result.

The revision has its own sign-off configuration, with the base's limits,
a frozen table naming what must not change, and its own port targets of
440 ps on ``wgt_`` inputs and 450 ps on ``lat_`` outputs. Checking the
revision against the base's 330 ps and 375 ps would pass paths that fail
with the revised router.

Size
====

================  ============  ====================  ====================
Level             Planned       First synthesis       Current synthesis
================  ============  ====================  ====================
slice             63,000        76,083                63,298
top               45,000        57,084                44,634
================  ============  ====================  ====================

The counts are cells mapped by the flow's synthesis (the top's without
buffers and ties, and with the slices as black boxes). The plan's first
estimate was 28,000 cells for a slice and 18,000 for the top. Its FP32
units, each of 2,500 to 3,800 cells, were not in that estimate: the slice
has seven and the top three, besides the reciprocal square root. The
planned sizes are therefore set from the measured counts. The tile holds
about 551,000 cells in all.
