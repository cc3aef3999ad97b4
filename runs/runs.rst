Runs
====

Each row is one run of the flow. WNS and TNS are setup slack at SS, hold is the worst hold slack at FF
before the stage's own hold repair unless noted, and area is standard-cell area without macros. Slack
before detailed routing rests on estimated parasitics and on the SRAM's typical-only timing view, so it is
an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - R1
     - ``4b2d763``
     - synthesis, ``LANES`` = 6
     -
     -
     -
     -
     -
     - 9,600
     - ``01_trial_synthesis.rst``
   * - R2
     - ``4b2d763``
     - global placement, ``LANES`` = 6
     - +42.8
     - 0
     - -10.5
     -
     -
     - 10,288
     - ``02_placement.rst``
   * - R3
     - ``bb55159``
     - global placement, ``LANES`` = 4
     - +111.2
     - 0
     - -7.1
     -
     -
     - 7,324
     - ``02_placement.rst``
   * - R4
     - ``f6621a8``
     - clock tree and global route, ``LANES`` = 4
     - no violation after repair
     - 0
     - repaired (5,641 + 97 buffers)
     - 0
     -
     - 7,911
     - ``03_clock_tree.rst``
   * - R5
     - ``a1f7ec7``
     - clock tree and global route, frozen RTL, balanced SRAM clocks
     - +3.9 after repair
     - 0
     - repaired (5,223 + 117 buffers)
     - 0
     -
     -
     - ``04_clock_balance.rst``
   * - R6
     - ``a1f7ec7``
     - detailed route, GDS, ``SIGNOFF PASS`` (after ``[[retimed]]``), skew 81.7 ps open
     - +56.6
     - 0
     - +5.1
     - 0
     - 0
     - 8,125
     - ``05_route_and_signoff.rst``
   * - R7
     - ``a1f7ec7``
     - SRAM clock ECO on R6, stopped in detailed route
     -
     -
     -
     -
     - 493,077 at 30% of the first pass
     -
     - ``06_clock_eco.rst``
   * - R8
     - ``a1f7ec7`` and the ECO stage
     - R6 with the SRAM clock Vt ECO, GDS, ``SIGNOFF PASS``, own checks pass
     - +56.6
     - 0
     - +5.2
     - 0
     - 0
     - 8,125
     - ``07_clock_vt_eco.rst``
   * - R9
     - ``93d9e56``
     - ``make signoff`` from a clean clone, GDS, ``SIGNOFF PASS``, own checks pass
     - +56.6
     - 0
     - +5.2
     - 0
     - 0
     - 8,125
     - ``08_clean_rebuild.rst``
   * - R10
     - ``d0441d0``
     - CI through global placement on four cores, 509 s against 664 s at ``081db0c``
     -
     -
     -
     -
     -
     -
     - ``10_ci_time.rst``
   * - R11
     - ``b8b2c0c`` to ``404fd5b``
     - rebuild to detailed route equal to R9, then the hold ECO and setup swaps in the main checkout,
       ``signoff run --release`` before the swaps
     - +51.5, +59.5 after the swaps
     - 0
     - +12.6
     - 0
     - 0
     - 8,141
     - ``09_hold_eco.rst``
   * - R12
     - ``404fd5b``
     - release 1.0: ``make signoff`` from a clean clone beside the locked limits, views, ``SIGNOFF PASS``,
       own checks pass, ``signoff run --release``
     - +59.5
     - 0
     - +12.6
     - 0
     - 0
     - 8,141
     - ``12_release.rst``
   * - R13
     - ``c6c22ee`` database, view SDC generator as in ``10b2b71``
     - view SDC that stand alone, written from the R12-equal database of a clean rebuild, ``make
       check-views`` PASS
     - +59.5
     - 0
     - +12.6
     -
     -
     -
     - ``13_view_sdc.rst``
   * - R14
     - ``c6c22ee`` database, ECO stages that became ``10b2b71``
     - saturation flag ECO: 13 cells added, 35 nets routed, 0 other nets changed; release 1.1 sign-off of
       the patched copy
     - +59.5
     - 0
     - +12.6
     - 0
     - 0
     - 8,143
     - ``14_saturation_eco.rst``
   * - R15
     - ``10b2b71``
     - release 1.1: one ``make signoff`` from a clean clone beside the locked limits, ``SIGNOFF PASS`` on
       release 1.0 and on the ECO, own checks of both pass, views, ``signoff run --release`` on both,
       ``make check-views`` PASS; CI of the same commit passed on four cores in 584 s
     - +59.5
     - 0
     - +12.6
     - 0
     - 0
     - 8,143
     - ``15_release_1_1.rst``
   * - R16
     - ``3818e43``
     - ``mfc6`` synthesis, release 1.1 at ``LANES`` = 6, then with the pair copies: 70,930 cells, 9,439
       flip-flops, 17 clock gates
     -
     -
     -
     -
     -
     - 9,507
     - ``16_mfc6_synthesis.rst``
   * - R17
     - ``3818e43``
     - ``mfc6`` trial through global route, derived outline; placed slack with the sign-off constraints,
       global route with the flow's
     - +54.8 placed, +12.8 routed
     - 0
     - -4.1
     - 0
     -
     - 10,970
     - ``17_mfc6_trial_layout.rst``
   * - R18
     - ``f31f6b4``
     - ``mfc6`` first full pass to GDS, ``SIGNOFF PASS`` on ``signoff/mfc6.toml`` (27 checks), own checks
       pass; the view check failed on the outline of ``mfc`` until it took the outline as an argument
     - +61.9
     - 0
     - +6.5
     - 0
     - 0
     - 10,998
     - ``18_mfc6_first_pass.rst``
   * - R19
     - ``825e0ff``
     - CI with the derivative's steps on four pinned cores: 18 passed, 0 failed, 1,363 s; a second layout
       with four placement threads for ``mfc6`` ran slower and was stopped
     -
     -
     -
     -
     -
     -
     - ``19_ci_time_mfc6.rst``
   * - R20
     - ``825e0ff``
     - ``mfc6`` with M7 straps at 10.8 um (edited into a scratch copy; committed later as
       ``MFC_M7_PITCH``), floorplan to GDS and ``SIGNOFF PASS`` (27 checks), own checks pass; drop 0.86%
       against 1.23% in R18
     - +50.3
     - 0
     - +8.9
     - 0
     - 0
     - 10,987
     - ``20_mfc6_grid_trial.rst``
   * - R21
     - ``296281f`` scripts on R20's database
     - ``mfc6`` hold ECO that routes only the changed nets, two passes, trial without GDS or sign-off
     - +51.4
     - 0
     - +13.7 after (flow, arrivals on extracted wires)
     -
     - 0
     -
     - ``21_mfc6_hold_eco.rst``
   * - R22
     - ``c34b25f``
     - CI with the derivative's steps on four pinned cores: 19 passed, 0 failed, 652 s against 771 s for
       ``84a1c35`` under the same load; flow steps on one thread, ``mfc6`` line first, its placement checks
       on every core
     -
     -
     -
     -
     -
     -
     - ``22_ci_time.rst``
   * - R23
     - ``296281f``
     - ``mfc6`` from a clean clone, synthesis to sign-off; ``SIGNOFF FAIL`` on ``routing`` (one pair on M4
       after the hold ECO), every own check passes
     - +51.4
     - 0
     - +14.7 (after the ECO, sign-off)
     - 0
     - 4 in sign-off's route check
     - 10,988
     - ``23_mfc6_candidate.rst``
   * - R24
     - ``19cfe4a``
     - route check and repair of the ``mfc6`` hold ECO, on R23's first-pass database: 5 markers with a
       changed net, 3 nets routed again, then 0; other nets' wires unchanged
     -
     -
     -
     -
     - 0 between a changed net and another net (router's checker)
     -
     - ``24_mfc6_route_repair.rst``
   * - R25
     - ``19cfe4a``
     - release 2.0: one ``make signoff`` from a fresh clone, SIGNOFF PASS on ``mfc``, ``mfc_eco`` and
       ``mfc6`` with every own check, 254 minutes; ``--release`` on all three, check-views on both view
       sets, DRC draws 1 to 3 on ``mfc6``; figures of ``mfc6``
     - +51.4
     - 0
     - +14.7 (FF, sign-off)
     - 0
     - 0
     - 10,988
     - ``25_release_2_0.rst``
   * - R26
     - ``cd4ac1b``
     - speed grade ``mfc6_1100``: release 2.0's sources at 909 ps through global route (trial), read with
       the sign-off constraints; placed +22.6 ps, no RTL cut needed
     - +5.7
     - 0
     - +8.4 (FF, sign-off constraints, before the hold ECO)
     - 0
     -
     - 10,984
     - ``26_mfc6_1100_trial.rst``
   * - R27
     - ``d489ae1``, ``6c0de3c``
     - ``mfc6`` rebuilt to sign-off on a fresh build folder: identical to R25 up to ``6_1_clock_vt.odb``,
       final database, netlist and views hashed (``hashes_mfc6.md5``), ``runs/signoff.csv`` renewed
     - +51.4
     - 0
     - +14.7 (FF, sign-off)
     - 0
     - 0
     - 10,988
     - ``27_mfc6_rebuild.rst``
   * - R28
     - ``f668ac9``, ``6c0de3c``
     - speed grade ``mfc6_1100`` at 909 ps, first full pass: SIGNOFF PASS on ``signoff/mfc6_1100.toml``
       (``[frozen]`` pins and outline against R27, goals 4 of 4) with every own check
     - +36.1
     - 0
     - +15.0 (FF, sign-off)
     - 0
     - 0
     - 11,009
     - ``28_mfc6_1100_first_pass.rst``
   * - R29
     - ``ec9bda0``
     - CI with the speed grade's line, four pinned cores: 26 of 26 in 1,088 s
     -
     -
     -
     -
     -
     -
     - ``29_ci_speed_grade.rst``
   * - R30
     - ``d489ae1`` (database of R27)
     - the router checker's markers on ``mfc6``: 717 on ``5_route.odb``, 718 on ``6_final.odb`` (7 added
       and 6 removed by the hold ECO), all at the checker's tile lines and gone with the gcells moved; no
       real violation found
     -
     -
     -
     -
     - 0 real
     -
     - ``30_route_markers.rst``
   * - R31
     - ``bd77ef1``
     - start of ``make signoff`` with four builds in a fresh clone, stopped after 38 minutes: locks and
       memory log as designed, the 2.x lines waited 21 minutes behind 1.0's detailed route
     -
     -
     -
     -
     -
     -
     - ``31_signoff_schedule_start.rst``
   * - R32
     - ``f668ac9`` (R28's build)
     - peak resident memory of each step that no run had measured, each in a memory cgroup of its own on
       R28's routed speed grade: route check 37.26 GiB, sign-off run 21.34 GiB at ten jobs and 15.26 GiB at
       four, hold ECO pass 21.41 GiB, DRC draw 2.33 GiB, others under 5 GiB
     -
     -
     -
     -
     -
     -
     - ``32_step_peaks.rst``
   * - R34
     - ``80474dd``
     - CI, 27 of 27 steps in 1,852 s on four pinned cores beside the first half hour of R33; ``make
       budget-test`` passed in 22 s
     -
     -
     -
     -
     -
     -
     - ``34_ci_budget.rst``
   * - R33
     - ``80474dd``, views fixed during the run (``1ebe241``)
     - first ``make signoff`` under the memory budget: 238 minutes, cgroup peak 37.29 GiB; 1.x views failed
       and were run again by hand; then SIGNOFF PASS with ``--release`` on all four configurations, every
       own check, DRC draws 1 to 3 and every build equal to its reference; not the release run
     -
     -
     -
     -
     -
     -
     - ``33_release_schedule_run.rst``
   * - R35
     - ``3ad4a6f`` (base builds), ``3837058`` to ``7061aea`` (reset ECO)
     - base builds rebuilt on an empty build folder, the reset ECO on the final database of ``mfc`` (1.1),
       ``mfc6`` and ``mfc6_1100``, their views and sign-off runs with every own check; CI 27 of 27 at
       ``2503f12``
     - +59.5 / +51.4 / +36.1
     -
     - +12.6 / +13.3 / +14.9
     -
     - 0
     -
     - ``35_reset_eco.rst``
   * - R36
     - ``2d6a8f2``
     - release 2.2 ``make signoff`` from a fresh clone: 13 of 13 steps PASS in 319 minutes, cgroup peak
       37.43 GiB; SIGNOFF PASS with ``--release`` on ``mfc-reset``, ``mfc6-reset`` and
       ``mfc6_1100-reset``, every own check, DRC draws 1 to 3, base builds equal to their references,
       delivered builds equal to R35's
     - +59.5 / +51.4 / +36.1
     -
     - +12.6 / +13.3 / +14.9
     -
     - 0
     -
     - ``36_release_2_2_run.rst``

