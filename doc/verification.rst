Verification
============

The block is checked against the Python model in ``model/mfc_model.py``, which is the executable form of
the interface specification. The model's own tests (``model/test_mfc_model.py``, pytest) work the
arithmetic corners by hand. ``model/gen_cases.py`` writes the bench's vectors into ``tests/cases/``, for the
lane count that ``rtl/mfc.sv`` sets (4), and asserts that each targeted condition occurs in its stream.
The model's own default is six lanes, which some of its hand-worked tests use.

Testbench
---------

``tb/mfc_tb.sv`` was written from the specification, not from the RTL. It replays a case from reset, adds
its own timing (input bubbles, ready patterns, resets), and checks every cycle:

- every result bit-exact and in order, with none lost, repeated or extra,
- ``out_valid`` only when ``out_ready`` was high two cycles before, and ``out_data`` held while
  ``out_valid`` is low, through a reset and the cycles after it until the next result is shown,
- ``in_tready`` as the specification states it, and both ``in_tready`` and ``out_valid`` low during the
  internal reset,
- the end-of-stripe bit against the geometry of the configuration beats it sent,
- the latency of every result that saw no stall, at most 35 cycles.

================================  =======================================================================
run                               traffic
================================  =======================================================================
``test=workload``                 valid and ready always high, prints the throughput and latency figures
``test=backpressure +seed=1``     ready low in long drops and random stretches (over 30% of cycles)
``test=toggle``                   ready toggling every cycle for long stretches
``test=config_switch``            configuration beats early in a stripe, changing mask and epsilon
``test=illegal_config``           out-of-range fields and reserved bits
``test=short_stripe``             9 x 10 stripes with input bubbles over a guide that changes along a row
``test=directed``                 reciprocal carry, empty mask, ties, saturation, clip of the cost, wide
                                  spread of the b numerator, negative winning scores on every lane
``test=halfway_a``                ``a`` just above and just below a halfway point and on an odd integer,
                                  at every shift from 11 to 26 in every lane
``test=bright_b``                 bright checkerboard of the second review
``test=saturated_lane``           a lane at 32767 with lower lanes masked
``test=reset``                    resets in mid-stripe with ``out_ready`` low through them, and a beat in
                                  the first cycle after each reset
================================  =======================================================================

Every case drives references for candidates 4 and 5, and 41 of its 46 configuration beats set mask bit 4
or 5, so a block that read either would give results other than the model's. The model test
``test_cases_hold_for_every_lane_count`` shows that the directed case changes when six lanes are built. No
case sends a mask that enables candidates 4 or 5 alone, so the empty result of such a mask is checked in
the model only (``test_lanes_parameter_disables_upper_candidates``).

``test=halfway_a`` works the rounding of ``a`` in the interface specification (section First pass), with
one stripe for each shift s. In every lane the stripe holds three 5 x 5 windows, whose C m lies
2\ :sup:`s-11` above a halfway point, 2\ :sup:`s-11` below one (2\ :sup:`-17` of a unit of ``a`` either
way), or on an integer, and each of them rounds to an odd ``a``. The RTL adds half a unit and takes a tie
when the low s + 6 bits of the sum are zero. The value above a halfway point leaves bit s - 11 alone there
and the integer leaves bit s + 5, so over the sixteen shifts each of bits 0 to 31 stands alone once in every
lane. The windows have three or four guide levels, so C depends only on the sum of costs of each level, and
the generator solves for those sums. It asserts for every window that ``a`` is odd and that a unit more or
less changes a result word, with the lane cheap in its band and every other lane at cost 15.

The sign-off command runs the bench on the RTL, on the synthesised netlist and on the final netlist
(from three random starts and from all ones), measures coverage, and draws mutants.

Mutants that survive
--------------------

Of the mutants drawn by the sign-off command, three survive. Each was looked at, and none can be seen at
the ports.

- ``rtl/mfc_lane.sv`` line 51, a bit of the first carry-save level of the division by 6400 in lane 2. The
  inverted bit is a constant zero there, so the mutant adds 16 to a 27-bit product whose low bits are
  dropped. An exhaustive SAT check over all numerators in a scratch copy showed that b never changes.
- ``rtl/mfc_sram_64x256.sv`` line 11, bit 57 of the first-pass write data, which is the cost field of
  candidate 4. At ``LANES`` = 4 no lane reads it, and the write-back shifts it out.
- ``rtl/mfc_control.sv``, the reset value of ``pass2_access_s24``. It allows at most one extra
  second-pass write and running-sum update at the reset, which leave the history before any valid result
  reads it.

Another draw (``--seed 2``) left two more survivors in lane 0, in the tie detection of ``a`` at
``rtl/mfc_lane.sv`` lines 242 and 243: bit 29 of the masked low bits stuck at 0, and bit 2 of the mask
width ``shift_s20 + 6`` stuck at 0. The first takes a sum for a tie when bit 29 is its only low bit set,
and the second when its low bits are zero below bit s + 2, at shifts 14 to 17 and 22 to 25. An odd integer
``a`` leaves bit s + 5 alone, which shows both (at shift 24 for the first), and ``test=halfway_a`` catches
both. The draws below were run with ``signoff run CONFIG --only design,bench,mutants -j 4``, with
and without ``--seed 2``, for release 1.0 from the project's root and for release 1.1 and ``mfc6`` in their
copies. Each cell gives the mutants caught of 30 and of 20 in control logic.

=====================  ==========  ======================  ======================
configuration          draw        before                  with ``halfway_a``
=====================  ==========  ======================  ======================
``mfc.toml``           default     28 and 19               28 and 19
``mfc.toml``           seed 2      28 and 20               30 and 20
``mfc_eco.toml``       default     28 and 19               28 and 19
``mfc_eco.toml``       seed 2      28 and 20               30 and 20
``mfc6.toml``          default     29 and 19               29 and 19
``mfc6.toml``          seed 2      29 and 20               30 and 20
=====================  ==========  ======================  ======================

The default draws keep the survivors listed here and, for ``mfc6``, those listed in its section.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - script
     - what it checks
   * - ``scripts/reset_xcheck.py``
     - Icarus, four-state, from unknown registers and memories, with ``out_ready`` low through the reset:
       no control output unknown after reset, the port rules, known results and SRAM controls. It runs on
       the RTL and on netlists.
   * - ``scripts/scan_shift.py``
     - Icarus, scan shift at 100 MHz through all eight chains of the final netlist, with each chain's
       length and inversion, and every flip-flop on a chain. The bench then leaves and enters shift
       once, and fails if ``scan_en`` changes more than 0.5 ns after a rising edge, the assumption under
       the flow's ten-cycle path from ``scan_en``.
   * - ``scripts/check_floorplan.py``
     - utilisation, aspect, macro edges and orientation, keep-outs, pin sides, routing layers and the scan
       chains, on the placed database.
   * - ``scripts/check_timing_targets.py``
     - clock skew over flip-flops and SRAM clock pins (80 ps), SLVT share (35%), hold-buffer area (8%), and
       the stall and broadcast endpoints as one group with setup and hold slack at SS and FF.

Each of these scripts was seen to fail on a bad input: a reset removed from a valid bit, a broken or
unstitched chain, a mirrored macro and a moved pin, and a tree with too much skew. The scan bench's
``scan_en`` check failed with ``+scan_en_change_delay=3`` on the final netlist of run R8 (``SCAN ERROR
scan_en changed 3.000 ns after the rising edge``) and passed with the default of 0.5 ns.

There is one level, so no flat timing across a hierarchy is needed.

Release 1.1
-----------

The saturation flag's changes to the model, the vectors, the bench and the four-state reset bench are the
patch ``eco/saturation.patch``, which ``make eco-source`` applies to a copy of the project. The release 1.1
configuration runs the bench, gate simulation, coverage and mutants on that copy, and CI runs its lock,
design, bench and mutants beside those of release 1.0.

================================  =======================================================================
bench run                         what it adds
================================  =======================================================================
``test=saturation_flag``          winning scores of exactly 32767 and 32766 on candidate 0 and of -1,
                                  candidate 3 clipped at 32767 (also on a stripe's last result) and
                                  losing to candidate 0 at 32767, an empty mask over lanes at 32767, with
                                  ``out_ready`` low on about half the cycles; it fails unless a flagged
                                  result is held on ``out_data`` through a stall
================================  =======================================================================

Of the existing vectors only ``saturated_lane`` changes (four results gain the flag). The backpressure and
reset cases are unchanged, and every run now requires bits 31:21 to be zero. The model tests
``test_saturated_flag`` and ``test_lowest_score_bound`` check the flag and the lowest reachable score of
-24,783 that the specification derives. In the copy, 41 of the 49 configuration beats set mask bit 4 or 5.

On a gate netlist the four-state reset bench lets bit 20 be unknown only while bits 18:0 are unknown, since
the flag is decoded from the score and the index. It passed on the patched RTL and on the synthesised
patched netlist, and it failed (16 errors) on a copy of that netlist in which ``out_data[21]`` was driven
from the flag's register.

The mutant draw of the sign-off command on the patched sources put no mutant in the flag's logic. Three
hand-made faults of ``mfc_egress.sv`` were each caught by ``test=saturation_flag``: the index term left
out, the flag's register outside the result clock gate, and a compare on bits 14:0 only.

Six-lane derivative mfc6
------------------------

The bench, the model tests and the vector generator of ``mfc6`` are the release 1.1 sources with the
patch ``mfc6/bench.patch``, and the vectors are generated at six lanes when ``make mfc6-source`` builds
the copy. The bench itself needs nothing lane-specific beyond the top's name, so the patch changes the
cases. There are twelve runs, the most that the sign-off command takes. Together they simulate in 2.8 s,
0.8 s of it in ``test=halfway_a`` (13,840 beats over 18,354 cycles), and the bench check takes 13.8 s with
its build (``signoff run signoff/mfc6.toml --only bench -j 4`` in the copy).

================================  =======================================================================
bench run                         what it adds at six lanes
================================  =======================================================================
``test=backpressure +seed=1``,    the six motion regions of the two stripes take each candidate once,
``test=toggle``                   so that every lane wins (62 to 145 results each) with ``out_ready`` low
                                  on 54% and 49% of the cycles
``test=directed``                 five stripes of equal-cost lane pairs, so that all 15 pairs tie at the
                                  lowest score and the lower index must win; one exact halfway value of
                                  ``a`` at every shift from 11 to 26, each reaching a result word
``test=halfway_a``                the same values in lanes 4 and 5, so each shift has a stripe of 18
                                  windows
``test=saturated_lane``           mask 0b100000 (lane 5 saturates alone) and 0b110000 (lanes 4 and 5 tie
                                  at 32767, lane 4 wins with the flag), with lanes 0 to 3 masked off
``test=saturation_flag``          lane 4 at exactly 32767, 32766 and -1, lane 5 saturated but losing, and
                                  lane 5 alone clipped, also on a stripe's last result, under stalls
``test=reset``                    unchanged; the stripe after the reset has lanes 4 and 5 winning
================================  =======================================================================

``in_tdata[175:128]`` is checked wherever lane 4 or 5 wins, and three cases drive random values on bits
255:176. The model tests require masks 0b100000 and 0b110000 and the flag from lanes 4 and 5 at six lanes.

On the sources of ``mfc6`` (``make mfc6-function``, ``make mfc6-coverage``) the bench passes, coverage
reaches 540 of 540 lines and 117 of 117 branches, and mutants score 29 of 30 and 19 of 20 with two
survivors:

- ``rtl/mfc_lane.sv`` line 51 in lane 2, the carry-save bit of the division by 6400 that survives in
  ``mfc`` as well.
- ``rtl/mfc_control.sv``, the high pair's copy of ``pass2_bank_s23`` inverted. Its stage-24 copy follows
  it, so both the read and the write of a column move to the other macro of the high pair, and the
  read-word multiplexer follows them. Every history word is written in the current stripe before a valid
  result reads it, so no port changes and no test can catch it.

The four-state reset bench passes on the RTL of ``mfc6`` and finds the top's name in ``design.json``.
The draw of ``--seed 2`` left bit 29 of the masked low bits of lane 0 stuck at 0, and ``test=halfway_a``
catches it (the table under Mutants that survive).

Speed grade mfc6_1100
---------------------

The speed grade has the RTL and the bench of ``mfc6``, and its ``design.json`` gives the bench a 909 ps
clock. The bench was locked for this release as it stood for ``mfc6``, so the speed grade adds no test of
its own. In its sign-off run (R28) and in CI (R29) the bench passed all 15 runs on the RTL, coverage reached
540 of 540 lines and 117 of 117 branches, and the mutant draw caught 29 of 30 and 19 of 20. The draw comes
from the text of the RTL, which is that of ``mfc6``, so it left the same two survivors, each analysed in
the section on ``mfc6`` above: the carry-save bit of lane 2 at ``rtl/mfc_lane.sv`` line 51 and the high
pair's copy of ``pass2_bank_s23`` inverted. Neither can be seen at the ports, so no bench change would catch
them. The four-state reset check passed on the RTL, the synthesised netlist and the final netlist, and the
scan shift check passed through all eight chains of the final database.

Reset ECO
---------

The interface specification keeps ``out_data`` at the last result shown while ``out_valid`` is low, with
no exception for a reset. The bench's hold check lasts through a reset, and ``eco/reset_hold.patch``
brings the RTL change and resets that start while results leave. The sign-off command takes at most twelve
runs, which the release 1.1 sources already have, so the resets extend ``test=reset``:

================================  =======================================================================
bench run                         what it adds
================================  =======================================================================
``test=reset``                    after its four resets, two more stripes with ``out_ready`` always high
                                  and no input bubbles, ended by a reset of one cycle and then one of two
                                  cycles, each starting in a cycle in which a result leaves and
                                  ``out_ready`` was high the cycle before; it fails unless both resets
                                  started so
================================  =======================================================================

The patch gates the result register with the enable of ``out_valid``, ``load & rst_n & !reset_active``.
It applies to the sources of release 1.1 and, unchanged, to those of ``mfc6`` and so of the speed grade.
The release 1.0 sources keep the fault.
