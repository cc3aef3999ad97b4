Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and
again later on the same basis. Each row gives the failing case that was shown, its severity, the fix now in
the specification, and the test or run that covers it. Bench runs are named by their plusargs
(``tb/mfc_tb.sv``), model tests by their function name in ``model/test_mfc_model.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Running sums never start from a known value. A power-up S_p of 23 with leaving entries summing to
       116 leaves every later window sum off by -93. In simulation unwritten history words are X and every
       result stays X.
     - high
     - Each pass clears its running sums at column 0 of every row and takes the leaving column as zero for
       its first five columns.
     - gatesim (three random starts and all ones), ``test=reset`` (stripe right after a mid-traffic reset)
   * - R2
     - A synchronous reset cannot reach gated stage registers while ``out_ready`` is low. Stale valid bits
       leave as results after ready rises, and the first stripe starts at a random column.
     - high
     - Stage gate enable is "not stalled or in reset". Port registers, skid, ``in_tready`` and the egress
       valid bit run on the ungated clock.
     - ``test=reset`` (``out_ready`` low through the reset), ``scripts/reset_xcheck.py`` (Icarus, four-state)
   * - R3
     - The score used the guide of the wrong column. Output (4, 4) completes with beat (8, 8), whose oldest
       history row is I(4, 8). A fixed delay fails with input bubbles.
     - high
     - The guide read with beat (y+4, x) passes a four-entry register that advances on valid slots.
     - ``test=short_stripe`` (input bubbles over a guide that changes along the row)
   * - R4
     - Two configuration sets are not enough. A configuration beat early in stripe N+1 overwrites the set
       that the last results of stripe N still need.
     - medium
     - Each slot carries the epsilon and mask of its stripe.
     - ``test=config_switch``
   * - R5
     - Egress valid bit and skid register behind the stall-gated clock. A result is shown five times during
       a stall, and the beat accepted in the first stall cycle is lost.
     - medium
     - Egress valid bit, skid and ``in_tready`` run on the ungated clock.
     - ``test=backpressure +seed=1``, ``test=toggle`` (beat counting, k-2 rule checked every cycle)
   * - R6
     - Clocking the SRAMs 60 ps early uses up the 80 ps skew target and leaves 34 ps of hold at FF.
     - high
     - SRAM clock pins balanced with the flip-flops, hold delay on the macro inputs.
     - own skew script over flip-flops and macro clock pins, own hold-buffer area script (routed database)
   * - R7
     - About 6,000 um\ :sup:`2` of cells was too little, so a 165 um core starts at 60%, not 56%.
     - low
     - Core sized from the synthesised cell area at 56%.
     - ``scripts/check_floorplan.py`` in CI

Lesser observations of the first review:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - observation and fix
     - covered by
   * - Rounding can carry the reciprocal mantissa to 2\ :sup:`16` (D = 131,073). It is renormalised to
       2\ :sup:`15` with the shift one lower. No real window gives D = 131,073, since D mod 25 is a
       negated square, so the directed stream reaches the carry at D = 262,146 and at every power of two.
     - ``test_reciprocal_carry``, ``test=directed``
   * - An empty mask gave index 0 and score 32767, which lane 0 can also produce. It now gives index 7.
     - ``test_argmin_empty_mask``, ``test=directed``
   * - An integer b rounded away the fraction of the mean cost. a is Q1.9 and b Q9.1.
     - ``test_flat_guide_keeps_half_of_b``
   * - The shortest stripe is 9 rows of 10 columns.
     - ``test=short_stripe``, ``test=illegal_config``
   * - The quadrant copies of the registered ready must not merge in synthesis.
     - synthesis netlist check in ``flow`` (four registers present)
   * - Reset timing is stated against the registered reset.
     - ``test=reset``
   * - The clock pin fell on a second-pass macro. It sits between ``u_fp_odd`` and ``u_sp_hi_even``.
     - ``scripts/check_floorplan.py``
   * - At two quotient bits per cycle the reciprocal takes 11 cycles and the latency 33 of 35.
     - ``test=workload`` (``FIGURE latency_cycles``)
   * - ``in_tdata[255:176]`` are allowed unread inputs. At ``LANES`` = 4 the entry covers
       ``in_tdata[255:128]``, since the references of candidates 4 and 5 are not read either.
     - sign-off ``structure`` with its ``[[allow]]`` entry
   * - The cell ceiling of 104,000 is twice the estimate, and ``LANES`` is set at trial synthesis. Run R1
       set it to 4.
     - runs record of the first synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With epsilon 1 and a bright checkerboard of 254 and 255, a saturates to -512 and b reaches 525, which
       Q9.1 clipped to 511, so a candidate of mean cost 7.5 beat one of cost 4.
     - high
     - b and the score measure the guide from 128. b then stays between about -128 and 143.
     - ``test_bright_checkerboard_candidate_one_wins``, ``test=bright_b``
   * - S2
     - Configuration after reset was undefined, so a user and the block could disagree on the width, and a
       power-up width could be odd.
     - high
     - Reset discards the current and pending configuration. Pixel beats are dropped until a
       configuration beat arrives.
     - ``test_reset_drops_pixels_until_configuration``, ``test=reset`` (after a mid-stripe reset),
       ``test=short_stripe`` (pixel beats ahead of the first configuration after power-up)
   * - S3
     - An enabled lane can score 32767, the value that marked an empty mask, so an argmin that gives
       disabled lanes 32767 returns the wrong index.
     - medium
     - Enable bits are compared before scores, and only index 7 marks an empty mask.
     - ``test_argmin_saturated_lane_with_lower_lanes_masked``, ``test=saturated_lane``

Release 1.1 review
------------------

The release 1.1 section of the plan, which adds the saturated flag as an ECO, was reviewed on the same
basis, with the released project as well.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Routing only the changed nets already failed on this database line: the 1.0 hold ECO stopped twice
       with ``DRT-1231`` on ``u_control/front_epsilon[0][53]$_DFF_P_/SI``, whose net it had not touched,
       and only a full reroute finished, at a cost of 5.1 ps of SS setup. The plan had no recovery after
       such a reroute.
     - high
     - The cause was found first: a held wire of the first route ends on the pin's M2 bar in a worker box
       that holds none of the pin's access points. The ECO holds every other net as fixed special wiring
       and routes the changed nets only. A cell with M2 pin shapes goes on a site clear of M2 wires.
     - Run R14 (``runs/14_saturation_eco.rst``): cause with the router's lines, 35 nets routed with 0
       violations and 0 of 60,463 other nets changed (``scripts/eco_wire_diff.py``), ``frozen`` with
       ``nets_rerouted`` under its goal in the release 1.1 sign-off.
   * - E3
     - Port budgets written as figures cannot be per corner in one SDC per mode. With the SS arrival of
       310.8 ps, ``out_data`` at FF must leave after 320.8 ps but leaves at 224.5 ps, a false -96 ps hold
       miss. With the FF figure, SS inputs get 127 ps of budget that the block never had.
     - medium
     - The view SDC of each mode gives every budget against a named register clock pin at the mean
       arrival, written by ``flow/view_sdc.tcl``, and sources nothing.
     - ``make check-views`` reads the view SDC alone against the routed block, within 1 ps of the
       constraints at every port, mode and corner, and fails on an SDC that sources a missing file
       (``runs/13_view_sdc.rst``).
   * - E2
     - The four-state reset bench accepts an unknown result on a gate netlist only while bits 31:19 of
       ``out_data`` are known. Bit 20 is decoded from the score and index, so from an unknown start it is
       unknown with them. The release 1.0 bench fails on all 16 results of the patched synthesised netlist.
     - medium
     - Bit 20 is treated like the score and index bits. It may be unknown only while bits 18:0 are
       unknown, and bits 31:21 and 19 must stay known.
     - ``scripts/reset_xcheck.py`` on the patched RTL (16 results, all known) and synthesised netlist (16
       results, score and flag unknown in 16), both passing. It fails when ``out_data[21]`` is driven from
       the flag register. On the ECO's final netlist it passes in the release 1.1 own checks (16 results,
       score and flag unknown in 16).
   * - E4
     - No window can reach a score of -32768, so a flag term for it is unreachable and untestable.
       ``score_s30`` is unsigned, so a compare with -32768 written in decimal is never true.
     - low
     - The flag covers 32767 only. The specification gives the bound of -24,783 with its derivation.
       Compares with the score are written in hexadecimal.
     - ``test_lowest_score_bound`` (bound, a window within rounding of -15, 3,000 random windows, a
       directed window at -24,013), ``test_saturated_flag``, ``test=saturation_flag``. The sign-off
       mutant draw on the patched sources (28 of 30 and 19 of 20 caught) puts no mutant in the flag.

Layout points of the review, each with its run:

- Chains 2, 5 and 7 hold 872 flip-flops, so the flag's register joins chain 6, of 871, and the chains stay
  within one flip-flop of each other (``scripts/scan_shift.py`` on the ECO's database, R14).
- The new data and scan connections are held to the 15 ps hold target at FF of the 1.0 hold ECO, on the
  ECO's extraction (``flow/eco_hold_check.tcl``, R14).
- ``out_data[20]`` gets a port buffer by its pin, in place of its tie cell, as bits 19:0 have.

The flag's other rules, each with its test:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - covered by
   * - A winning score of 32767 sets the flag on any candidate, whether it was rounded to 32767 or clipped,
       and 32766 and -1 do not.
     - ``test=saturation_flag`` (exactly 32767 and 32766 on candidate 0, -1, clipped on candidate 3),
       ``test=saturated_lane`` (clipped on candidate 1)
   * - An empty mask shows index 7 and 32767 and leaves the flag at 0, also over lanes at 32767.
     - ``test_empty_mask_stream``, ``test=saturation_flag``, ``test=directed``
   * - A lane at 32767 that does not win leaves the flag at 0.
     - ``test_saturated_lane_keeps_its_index``, ``test=saturation_flag`` (candidate 3 at 32767 behind
       candidate 0)
   * - The flag loads and holds with the other fields of the result word.
     - ``test=saturation_flag`` (``out_ready`` low on about half the cycles, and the run fails unless a
       saturated result is held through a stall. 7 flagged results were held through 136 stall cycles.)
   * - Every bench run checks all 32 bits of each result against the vectors, and bits 31:21 are zero. Of
       the existing vectors only ``saturated_lane`` changes (4 results), and the backpressure and reset
       cases stay as they were.
     - every bench run, ``test_case_files_match_model``

Release 2.0 review
------------------

The release 2.0 section of the plan, which adds the six-lane derivative ``mfc6``, was reviewed on the same
basis, with the released project as well.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The setup estimate for six lanes set a placement report of four lanes (+111.2 ps, R3) against the
       routed sign-off figure (+59.5 ps, R12). With the sign-off constraints four lanes read +34.4 ps at
       global placement (R10) and -14.6 ps at global route before repair (R5), and six lanes cost 68 ps at
       placement (R2 against R3), so ``mfc6`` would read about -34 ps placed and -83 ps at global route.
       The worst path starts at the stage-24 bank select ``u_control/pass2_bank_s24``, whose fanout grows
       from 320 to 480 multiplexer bits.
     - medium
     - From the start, each second-pass pair has its own copy of the bank select and of the other control
       registers that reach both pairs, kept apart in synthesis and placed beside the pair. The RTL of
       ``mfc6`` freezes only after a placed and globally routed run of its sources has been read.
     - Run R17: placement and global route of ``mfc6`` at SS with the sign-off constraints, worst paths
       before and after the cuts that it calls for (+54.8 ps placed, +12.9 ps at global route, no RTL cut);
       routed setup at SS +51.4 ps in the release run R25
   * - D2
     - The flow sizes the core from the synthesised cell area on every build. Near 10,650 um\ :sup:`2` of
       cells, 30 um\ :sup:`2` more turns the core from 190.08 x 187.92 um to 187.92 x 190.08 um, and
       45 um\ :sup:`2` moves the die area by 84 um\ :sup:`2`. A die-area goal as narrow as that of release
       1.0 fails after any later change of the netlist.
     - medium
     - The outline is derived at the RTL freeze of ``mfc6`` and written into its flow settings as a fixed
       core and die. Only then does its die area join the locked limits as a goal.
     - ``scripts/check_floorplan.py`` on ``mfc6`` (utilisation within one point of 56% at the fixed
       outline, 55.99% in R18), then the die-area goal of 36,536 to 36,546 um\ :sup:`2` in the sign-off of
       ``mfc6``, which passed in runs R23 and R25
   * - D3
     - The integration notes of ``mfc`` leave the top 1.78% of the 3% drop of each rail. With the logic's
       power per unit area up by 7 to 25%, ``mfc6`` would drop 1.3 to 1.5%, and the rail 3.1 to 3.3% in a
       top built for ``mfc``.
     - medium
     - The grid of ``mfc6`` is drawn to keep its own drop at or below 1.22%, with closer straps where
       needed. If it cannot, the integration notes of ``mfc6`` give the smaller share left to the top.
     - Static IR drop in the sign-off of ``mfc6``: 1.23% on the grid of ``mfc`` (run R18), 0.86% with the
       M7 straps at half the pitch (run R20), 0.86% (6.00 mV) in run R25, and the top's share in the
       integration notes
   * - D4
     - With ``mfc6`` signed off only by its own make target, a change to a shared script (flow settings,
       grid, macro placement, hold ECO) can pass ``make signoff`` while it breaks ``mfc6``, and no single
       run signs off release 2.0.
     - low
     - ``make signoff`` rebuilds and signs off release 1.0, the release 1.1 ECO and ``mfc6``. In release
       2.0 they ran one after another, and from release 2.1 they run side by side with the speed grade,
       under the locks of S3, so that two detailed routes still never run at once.
     - Run R25: one ``make signoff`` from a fresh clone of commit ``19cfe4a``, SIGNOFF PASS on all three
       configurations with every own check

Closure of release 2.0 added four items, each with its failing case:

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D5
     - Hold at FF inside ``mfc6`` was +8.9 ps (R20) against +12.6 ps in ``mfc``, and flat timing at the top
       can read 4 to 6 ps worse. The hold ECO routed every wire again, and it timed port paths against
       a register chosen on unloaded wires, 7.3 ps later than the one that sign-off chooses.
     - medium
     - The ECO of ``mfc6`` routes only the changed nets, in up to three passes, and reads the parasitics
       before the constraints (``MFC_HOLD_ROUTE``, ``MFC_ECO_PARASITICS_FIRST``). Release 1.0 keeps its
       ECO.
     - Run R21 (trial on R20's database), wire check of each pass, hold and setup in the sign-off of
       ``mfc6``: +14.7 ps and +51.4 ps in run R23, whose ``routing`` check failed on one pair of wires
       that the ECO left; the route check and repair after each pass (run R24) found that pair, and run
       R25 passed ``routing`` with hold +14.7 ps at FF and setup +51.4 ps at SS
   * - D6
     - The mutant draw ``--seed 2`` left a tie-mask bit of lane 0 alive in ``mfc6`` and two tie-detection
       mutants in ``mfc`` and release 1.1, since no vector put ``a`` just off a halfway point.
     - low
     - ``test=halfway_a`` in the bench of all three: ``a`` just above and below a halfway point and on an
       odd integer, at every shift from 11 to 26 in every lane.
     - Mutant draws with and without ``--seed 2`` on all three configurations (verification notes)
   * - D7
     - The DRC deck of the sign-off command ran on 80 of 400 windows of ``mfc6``, one draw.
     - low
     - Three further draws (``--seed 1`` to ``3``) on the release GDS, as for release 1.0.
     - Run R25: DRC draws ``--seed 1`` to ``3`` on the release GDS of ``mfc6``
   * - D8
     - CI took 1,363 s on four cores (R19), 3 minutes over the aim of 20.
     - low
     - See run R22.
     - Run R22, CI on four pinned cores

Lesser observations of the release 2.0 review:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - observation and fix
     - covered by
   * - The cell limit of 104,000 lets synthesis give up to 156,000 cells by the sign-off command's size
       ratio. The plan gives about 71,000 cells as the planned size of ``mfc6``.
     - Run R16, the synthesis count of the current sources at six lanes
   * - The RTL of ``mfc6`` is the frozen release 1.1 RTL at six lanes from its start, so coverage joins CI
       at the RTL freeze of ``mfc6``, not at its first routed run.
     - CI steps of ``mfc6``, timed in run R19
   * - ``in_tdata[175:128]`` is never read by ``mfc`` and is read by ``mfc6`` against the 450 ps input
       budget. The integration notes of ``mfc6`` say so, and its allowance of unread inputs covers bits
       255:176 only.
     - Port timing in the sign-off of ``mfc6``, sign-off ``structure`` with the ``[[allow]]`` entry of
       ``signoff/mfc6.toml``

Release 2.1 review
------------------

The release 2.1 section of the plan, which adds the speed grade ``mfc6_1100``, was read for faults in
operation, at limits and mode changes, and against the budgets and checks, with the released project.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The pin placer of ``mfc6`` only sets regions and picks each slot by wire length from the placement,
       so the pin positions of 2.0 follow its netlist. Any netlist change moves bits to other slots, the
       pins and pin order no longer match, and the block is no longer a drop-in replacement.
     - high
     - Every pin is placed at its ``mfc6`` position, layer and size before the pin placer runs, from
       ``mfc6_1100/mfc6_pins.tcl``, which ``scripts/write_pins.tcl`` wrote from the database of ``mfc6``.
     - ``[frozen]`` in ``signoff/mfc6_1100.toml`` (ports, pins, pin order and outline against the final
       database of ``mfc6``): 0 changes in each of the four items in run R28. A replay of the file on
       ``mfc6``'s own placement had left 0 of 312 pins moved.
   * - S2
     - The placement check holds utilization at the floorplan to 56% plus or minus one point. On the fixed
       core of ``mfc6`` that leaves 366 um\ :sup:`2` of growth over 10,195 um\ :sup:`2`. A register
       behind the read data before the bank multiplexers (960 bits) and a broadcast stage in each lane
       (about 400 bits) together reach 57.4%.
     - medium
     - A growth budget of 366 um\ :sup:`2` at the floorplan is a freeze criterion beside the slack, with
       the tolerance unchanged. Cuts are chosen within it at the trial.
     - Placement check of ``mfc6_1100`` in CI (R29) and in ``make signoff`` (R28); trial R26 (no cut
       needed, the same netlist as ``mfc6``, 55.99% at the floorplan)
   * - S3
     - The route lock alone does not keep ``make signoff`` under 44 GB. A route check of the ``mfc6``
       hold ECO reached 39.0 GB (R24, R25), and the steps that load a routed database beside it were not
       locked.
     - medium
     - First fix (R27, R28, R31): every step on a routed database took one route lock, and the heavy
       steps a memory lock alone. R31 showed it serializing the builds: both 2.x global routes (2.7 GB)
       waited 21 minutes behind release 1.0's detailed route, and the locked steps came to nearly five
       hours. Fix after R31: a memory budget of 44 GiB (``scripts/flow_budget.py``). Each step takes its
       measured peak (R28's logs, R32) times 1.05 plus 0.25 GiB, a step never measured takes the whole
       budget, a route check runs alone, and a later step may pass a waiting one only where it ends
       before that one could start or fits beside it. The make still runs in a memory cgroup whose
       resident peak must stay under 44 GiB.
     - ``make budget-test`` in CI (a route check held back behind a detailed route and let through, a
       global route held back, ``make signoff`` failing at a ceiling of 0.2 GiB and passing at 4 GiB).
       R33, the first ``make signoff`` under the budget: cgroup peak 37.29 GiB, no
       step over its share, the light steps without waits, 238 minutes; not the release run, since 1.x's
       views failed and were fixed during it. The release run is still to come.
   * - S4
     - A register behind the macros' read data cannot cut the read-to-write-back path of a single-port
       bank, which reads a column in one cycle and writes it back in the next, before it reads the column
       after next.
     - medium
     - Such a register would feed only the column sums, and the write-back keeps the raw read data. The
       macro-to-macro path is read at the trial, and the cut is dropped if that path fails.
     - Trial R26: macro read to macro write data +566.2 ps at SS after global route; the cut was not
       needed. The locked bench at 0.909 ns on the speed grade's RTL passed in R28 and R29.
