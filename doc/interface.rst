Palette-MFC interface specification
====================================

The motion-field cleanup filter ``mfc`` takes one pixel beat per cycle on an AXI4-Stream port, computes a
Hamming cost for each candidate vector, smooths each cost plane with a guided filter of two 5x5 passes, and
sends out the index of the lowest filtered cost with its score and a flag for a saturated score. This
document states what is seen at the ports and registers, completely enough to verify the block from it. The
Python model in ``model/`` is the executable form of the arithmetic below.

Ports
-----

All ports are synchronous to ``clk``.

================  ===  =====  ==========================================================
port              dir  width  meaning
================  ===  =====  ==========================================================
``clk``           in   1      clock, 1.0 GHz in function, 100 MHz in scan shift
``rst_n``         in   1      synchronous reset, active low, registered at the port
``in_tdata``      in   256    pixel or configuration beat
``in_tuser``      in   1      1 marks a configuration beat
``in_tvalid``     in   1      beat offered, registered at the port
``in_tready``     out  1      beat accepted, driven from a register
``out_data``      out  32     result word
``out_valid``     out  1      one result in each cycle in which it is high
``out_ready``     in   1      downstream can take results, registered at the port
``scan_en``       in   1      scan shift enable, also the clock gates' test enable
``scan_in``       in   8      scan chain inputs
``scan_out``      out  8      scan chain outputs
================  ===  =====  ==========================================================

The parameter ``LANES`` sets the number of candidate lanes and may be 4 to 6. At ``LANES`` = L,
candidates 0 to L-1 are scored. The references of the others are never read and their mask bits are
cleared. The block is built with ``LANES`` = 4, so lanes 0 to 3 exist. The beats keep their fields for six
candidates. The references of candidates 4 and 5 are accepted with each pixel beat. The line buffers are the same six macros for every value. The derivative
``mfc6`` is built with ``LANES`` = 6, and the last section gives where it differs.

Cycle numbering
---------------

Cycle k is the clock period between rising edges k and k+1. A register loaded at the end of cycle k shows
its value in cycle k+1. A transfer on the ingress takes place in each cycle in which ``in_tvalid`` and
``in_tready`` are both high. A transfer on the egress takes place in each cycle in which ``out_valid`` is
high, since the egress rule below already accounts for ``out_ready``.

Beats
-----

Pixel beat (``in_tuser`` = 0):

=================================  ==========================================
bits                               field
=================================  ==========================================
7:0                                guide luma I, unsigned
31:8                               census of the pixel
32+24k+23 : 32+24k, k = 0 to 3     reference census of candidate k
175:128                            references of candidates 4 and 5, not read
255:176                            reserved, not read
=================================  ==========================================

Configuration beat (``in_tuser`` = 1):

=======  ===========  ===========  =========================================================
bits     field        legal range  value used when out of range
=======  ===========  ===========  =========================================================
15:0     epsilon      1 to 65535   0 is used as 1
23:16    width        10 to 128,   bit 0 is cleared first, then below 10 is used as 10 and
                      even         above 128 as 128
39:24    rows         9 to 65535   below 9 is used as 9
45:40    mask         any          bits of candidates without a lane are cleared (4 and 5 at ``LANES`` = 4)
255:46   reserved     not read
=======  ===========  ===========  =========================================================

A configuration beat is legalised as it is accepted and becomes the pending configuration. A later
configuration beat replaces a pending one. At the first pixel beat of a stripe, the pending configuration,
if there is one, becomes the stripe's configuration and is no longer pending. If none is pending, the
stripe uses the configuration of the stripe before it. A configuration beat takes no pixel position.

Stripes
-------

A stripe is ``rows`` x ``width`` pixel beats in raster order, with borders already padded. Configuration
beats may arrive anywhere in the stream and are not counted. The filter support is 9x9, so a stripe of
``rows`` x ``width`` gives (``rows`` - 8) x (``width`` - 8) results, for the output pixels (y, x) with
4 <= y <= ``rows`` - 5 and 4 <= x <= ``width`` - 5, in raster order. The result for (y, x) is complete with
beat (y+4, x+4). The next pixel beat after the last beat of a stripe starts a new stripe.

The width is even because each line buffer has an even and an odd column bank, and a bank reads a column
in one cycle and writes it back in the next. The next pixel always belongs to the other bank, including at
the wrap from column ``width`` - 1 to column 0, so no bank sees two accesses in one cycle.

Arithmetic
----------

With N = 25 window pixels, the cost of candidate k (0 to 3) is
p = min(popcount(census XOR reference_k), 15). For the first pass, over the 5x5 window centred on each
pixel:

- S_I, S_II, S_p and S_Ip are the exact window sums of I, I\ :sup:`2`, p and I p.
- D = 25 S_II - S_I\ :sup:`2` + 625 epsilon. D is at least 625.
- C = 25 S_Ip - S_I S_p, signed.
- Reciprocal: e = floor(log2 D), s = e + 1 and m = RNE(2\ :sup:`16+e` / D). When the rounding gives
  m = 2\ :sup:`16`, m becomes 2\ :sup:`15` and s is one lower. Then m lies in [2\ :sup:`15`, 2\ :sup:`16`)
  and 1/D is close to m 2\ :sup:`-(15+s)`. For D = 131,073 the result is m = 32,768 and s = 17.
- a = sat10(RNE(C m / 2\ :sup:`s+6`)), in Q1.9 (a/512 is the value).
- b = sat10(RNE((512 S_p - a (S_I - 3200)) / 6400)), in Q9.1 (b/2 is the value). The guide is measured
  from 128, so b stays between about -128 and 143 and never clips in bright regions.

For the second pass, over the 5x5 window of first-pass centres around the output pixel, Sa and Sb are the
window sums of a and b, and

- score = sat16(RNE((Sa (I - 128) + 256 Sb) / 8)), where I is the guide of the output pixel.

The score is in units of 1/64 of the window's summed cost. RNE rounds the exact rational value to the
nearest integer, with halves to the even one. sat10 clamps to [-512, 511] and sat16 to [-32768, 32767].

The winner is chosen among the candidates that the stripe's mask enables, where mask bit k enables
candidate k. The lowest score wins and ties go to the lower index. Enable bits are compared before scores,
so 32767 is an ordinary score. With no candidate enabled the result is index 7 and score 32767, and only
index 7 marks an empty mask. A mask with none of bits 0 to 3 set is empty, whatever bits 4 and 5 hold.

Result word
-----------

=======  ==================================================================
bits     field
=======  ==================================================================
15:0     score, signed
18:16    winning candidate, 0 to 3, or 7 for an empty mask
19       end of stripe, 1 on the stripe's last result
20       saturated, 1 when the score is 32767 and the candidate is not 7
31:21    zero
=======  ==================================================================

The saturated flag is 1 when the winning score sits at the upper limit of sat16, whether the rounded value
was 32767 or above it. An empty mask shows 32767 with index 7 and leaves the flag at 0, and a lane at 32767
that does not win does not set it. The flag is part of the result word, so it is loaded and held with the
other fields under the egress rule below, and latency and throughput stay as they are. The flag is new in
release 1.1. Release 1.0 drives bit 20 as 0.

No window reaches the lower limit -32768, so the flag leaves it out. The score is 64 times the sum of the
25 first-pass fits around the output pixel, each taken at the output guide, which is one of that window's
own 25 guides. Before rounding, a least-squares line through costs of 0 to 15 is never below -15 at one of
its own points, because the negative weights of a row of its hat matrix sum to at least -1 for 25 points,
and epsilon only shrinks them. Rounding of a, b and the reciprocal lowers a fit by at most 0.49, so no
score is below -24,783.

Flow control
------------

``out_ready`` is registered at the port, and the registered value is the pipeline's stall: the pipeline
is stalled in cycle k when ``out_ready`` was low in cycle k-1. A stall freezes every stage register, every
clock-gate enable and every SRAM enable. The egress rule follows:

- ``out_valid`` is high in cycle k only if ``out_ready`` was high in cycle k-2.
- ``out_valid`` is low in the cycle after a stall cycle, so no result is shown twice.
- After the cycle in which ``out_ready`` falls, at most two results follow.
- ``out_data`` holds the last result shown while ``out_valid`` is low.

The ingress port registers ``in_tvalid``, ``in_tuser`` and ``in_tdata[127:0]``. ``in_tready`` is a
register, high in cycle k+1 when the pipeline was not stalled in cycle k and ``rst_n`` was high in cycle k.
A beat accepted in a stall cycle waits in a one-entry skid register. With ``out_ready`` held high and no
reset, ``in_tready`` stays high, and the block accepts one beat in every cycle.

Latency is counted from the cycle in which the beat (y+4, x+4) is transferred to the cycle in which
``out_valid`` shows the result for (y, x), with no stall in between. It is 31 cycles, against a limit of 35.

Reset
-----

``rst_n`` is registered at the port. The internal reset is active in cycle k when ``rst_n`` was low in
cycle k-1. In every cycle in which it is active, ``in_tready`` and ``out_valid`` are low. The reset

- clears the counters, the skid and port registers, the egress valid bit and every valid bit of the
  pipeline, including while ``out_ready`` is low, since the stage clock-gate enable is "not stalled or in
  reset",
- discards the current and the pending configuration.

No result of a beat accepted before the reset leaves after it. After the reset, pixel beats are accepted
and dropped until a configuration beat arrives. ``in_tready`` rises in the first cycle after the internal
reset ends, when ``out_ready`` was high two cycles before, and a beat offered there is accepted. Stage registers of the datapath have no reset. Each pass clears
its running sums at column 0 of every row, so power-up contents of registers and memories never reach a
valid result.

Where requests meet
-------------------

================================================  ===========================================================
case                                              outcome
================================================  ===========================================================
bank access at a row wrap                         column ``width`` - 1 is odd and column 0 even, so the two
                                                  accesses go to different banks
configuration beat while a stripe drains          becomes pending. Each slot carries the epsilon and mask of
                                                  its own stripe, so draining results keep their settings
configuration beat in the first beats of a        pending until the next stripe starts. A later beat replaces
stripe                                            it
configuration beat during a stall                 accepted like any beat into the skid, applied in stream
                                                  order
reset while ``out_ready`` is low                  the reset reaches every stage. No stale result leaves after
                                                  ``out_ready`` rises
pixel beat in the first cycle after reset         accepted, and dropped unless a configuration beat has
                                                  arrived since the reset
================================================  ===========================================================

Six-lane derivative mfc6
------------------------

``mfc6`` is the same filter built with ``LANES`` = 6, and it scores all six candidates that a pixel beat
carries. It has the function of release 1.1, the saturated flag included, and the ports, clock, reset,
flow control, configuration rules and arithmetic given above. The cell name of the block and of every view
is ``mfc6``, and the instance names inside are those of ``mfc``. Everything in this document holds for
``mfc6`` except the items below, and wherever it says candidate k, k runs from 0 to 5.

=======================================  ==============================  ==================================
item                                     ``mfc`` (releases 1.0, 1.1)     ``mfc6``
=======================================  ==============================  ==================================
candidates scored                        0 to 3                          0 to 5
pixel beat bits 151:128 and 175:152      not read                        reference census of candidates 4
                                                                         and 5
pixel beat bits not read                 255:128                         255:176 (reserved)
``in_tdata`` bits in the port register   127:0                           175:0
mask bits 4 and 5 (beat bits 45:44)      cleared as the beat is          enable candidates 4 and 5
                                         accepted
empty mask                               mask bits 0 to 3 all clear      mask bits 0 to 5 all clear
result bits 18:16                        0 to 3, or 7 for an empty mask  0 to 5, or 7 for an empty mask
=======================================  ==============================  ==================================

The argmin takes the lowest score among the enabled candidates of all six, with ties to the lower index.
A tie between candidates 1 and 4 therefore gives 1, and a mask that enables candidate 5 alone gives
candidate 5 with its own score, whatever that score is. The saturated flag in bit 20 follows the rule of
release 1.1, and a winning candidate 4 or 5 at 32767 sets it. Bits 31:21 stay zero. The lower bound of
-24,783 on the score holds for every candidate, since it rests on one window of one cost plane.

Latency (31 cycles) and throughput (one beat in every cycle while ``out_ready`` is high) are those of
``mfc``, since the argmin covers six candidates in the same two cycles.
