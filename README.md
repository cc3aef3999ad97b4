# Palette-MFC

`mfc` is the motion-field cleanup filter of an automotive vision SoC: a guided cost-volume filter that takes
one pixel beat per cycle from the optical-flow engine, computes a Hamming cost for each candidate vector,
smooths each cost plane with two 5x5 guided-filter passes and sends out the index of the lowest filtered
cost. It is hardened as one block on ASAP7 at 1.0 GHz with six fakeram7_64x256 line buffers and four
candidate lanes (`LANES` = 4, set at trial synthesis), and handed to the top level as routed GDS, LEF,
SS/FF Liberty, netlist, SPEF and SDC.

Status: release 2.2 delivers the three builds `mfc` (release 1.1), `mfc6` and the speed grade `mfc6_1100`,
each with the reset ECO, which keeps `out_data` at the last result shown through a reset. It is signed
off by one `make signoff` of commit `2d6a8f2` from a fresh clone, run R36
([runs/36_release_2_2_run.rst](runs/36_release_2_2_run.rst)), whose delivered databases, netlists, GDS and
views equal those of run R35 ([runs/35_reset_eco.rst](runs/35_reset_eco.rst)), so the figures below are
R35's and R36's; what is closed and open is under Release 2.2. Releases 1.0 (commit `404fd5b`, R12), 1.1 (commit `10b2b71`, R15) and 2.0
(commit `19cfe4a`, R25) were signed off before the reset fault was known and keep it.

![mfc after routing](runs/layout_final.png)

Macros (dark) sit on the north and south core edges, the second-pass pairs face a shared channel (yellow),
ingress pins are on the west edge, egress and scan pins on the east edge, clock and reset on the south.
Blue cells are logic, green cells are scan flip-flops. The picture is of the release 1.1 database of run R15.

## Release 2.2: reset ECO on every delivered build

The interface specification (section Flow control) keeps `out_data` at the last result shown while
`out_valid` is low. The result register of releases 1.0, 1.1 and 2.0 loaded whenever stage 30 moved on,
also at the edge at which `rst_n` was low and at the end of the first cycle of the internal reset, so
`out_data` took two results that the reset discards. Release 2.2 mends this in every delivered build, and
closes three gaps in the sign-off and the hand-off:

- `eco/reset_hold.patch` gates the result register with the enable of `out_valid`,
  `load & rst_n & !reset_active`, and extends `test=reset` of the bench with resets of one and of two
  cycles that start as a result leaves (verification notes, section Reset ECO). On the release 1.1 sources
  the extended run fails with the old RTL and passes with the new. The frozen release 1.0 sources keep the
  fault, and so do the builds of releases 1.0, 1.1 and 2.0.
- Each delivered build takes the change as a layout ECO on its final database (`flow/eco_reset.tcl`,
  `make reset-eco`, `make mfc6-reset-eco`, `make mfc6_1100-reset-eco`), signed off from a copy of its
  sources with the patch (`signoff/mfc_reset.toml`, `signoff/mfc6_reset.toml`,
  `signoff/mfc6_1100_reset.toml`). The enable of `out_valid` lies by `out_valid`, and carried to the clock
  gate it missed the gate's setup by 80.8 ps at SS in a trial, since the gate's clock arrives early and
  `rst_n` has 500 ps outside. So the ECO places a copy of that enable gate by the clock gate and feeds its
  `rst_n` input from a new buffer on the port's first cell, and its `reset_active` input through a new
  buffer by that input's driver: three cells added, none removed or moved, six nets routed again, every
  other wire unchanged.
- Shift mode: with `scan_en` held at 1 the kit's Liberty of the clock gates passes no rising edge in
  OpenSTA. The integration notes (section Views) now state the Liberty repair that the top needs to time
  every register in shift mode, `scripts/icg_liberty.py` writes it, and the view SDC files and the view
  check use it. The view check counts the registers without a rising clock edge in every mode and fails on
  any; with the kit's Liberty it failed on 6,963 of 6,978 registers in shift mode (R35).
- Paths from `scan_en`: every sign-off configuration has a third mode, `scan_enable`, the functional
  constraints with `scan_en` free and its multicycle path of ten cycles for setup and nine for hold, and
  the views carry it as `<top>_scan_enable.sdc`.
- IR drop: the locked limits of `mfc`, `mfc6` and `mfc6_1100` hold each block's own static drop to
  1.22%, the share that the integration notes leave the block.

| figure | `mfc` (1.1 + reset ECO) | `mfc6` (2.0 + reset ECO) | `mfc6_1100` (+ reset ECO) |
|---|---|---|---|
| sign-off (`signoff run --release` in `make signoff`, run R36) | PASS, `mfc-reset`, 29 checks | PASS, `mfc6-reset`, 29 checks | PASS, `mfc6_1100-reset`, 29 checks |
| setup slack, func, at SS / TT / FF (ps) | +59.5 / +232.4 / +285.5 | +51.4 / +226.8 / +285.0 | +36.1 / +144.3 / +197.4 |
| setup slack, shift, at SS (ns) | +5.63 | +5.62 | +5.64 |
| hold slack at FF / TT / SS, every mode (ps) | +12.6 / +19.8 / +30.6 | +13.3 / +19.9 / +30.0 | +14.9 / +19.3 / +29.6 |
| scan_enable mode: worst setup at SS / hold at FF (ps) | +59.5 / +12.6 | +51.4 / +13.3 | +36.1 / +14.9 |
| paths from `scan_en`: endpoints, setup at SS, hold at FF (ps, own session) | 6,987, +8,503.5, +34.3 | 9,455, +8,417.7, +21.4 | 9,455, +7,350.3, +26.7 |
| clock gate's enable: setup at SS before, after; hold at FF after (ps) | +580.1, +126.4, +104.3 | +560.0, +108.5, +101.8 | +447.6, +49.3, +89.9 |
| ECO: cells added, removed, moved; nets routed again | 3, 0, 0; 6 | 3, 0, 0; 6 | 3, 0, 0; 6 |
| static IR drop (limit 1.22%) | 1.216% (8.51 mV) at 70.3 mW | 0.857% (6.00 mV) at 83.5 mW | 1.010% (7.07 mV) at 91.8 mW |
| `signoff`'s clock skew, port skew, clock slew (ps) | 59.2, 39.9, 51.6 | 64.2, 42.6, 52.7 | 60.0, 32.6, 55.4 |
| mean clock arrival at SS / FF (ps) | 310.8 / 183.5 | 320.0 / 189.3 | 327.7 / 193.3 |
| cells after synthesis, placed | 53,488, 59,243 | 70,903, 79,416 | 70,903, 79,717 |
| stall and broadcast group, setup / hold at SS, at FF (ps) | +152.6 / +74.3, +502.4 / +23.3 | +120.6 / +64.9, +480.7 / +23.3 | +40.8 / +64.0, +380.5 / +22.5 |

Closed in this release (runs R35 and R36):

- `make signoff` of `2d6a8f2`, from a fresh clone beside the locked limits with `build/` empty (R36):
  13 of 13 steps PASS in 319 minutes, cgroup peak 37.43 GiB under the 44 GiB ceiling. SIGNOFF PASS
  with `--release` on `mfc-reset`, `mfc6-reset` and `mfc6_1100-reset` (29 checks each, record 18 of 18),
  every own check and view check, `reset-locks` 3 of 3, the three DRC draws on the speed grade's reset GDS
  (3 of 3 items each), and `compare`: every base database, netlist and GDS equal to its reference (7, 13
  and 13 files). The base builds' views, which the references also list, are left out of the comparison,
  since no step of the make writes them (`--skip views/`; the check failed on R35's tree before).
- The make ran the route check after the ECO route on all three builds (`mfc`: 0 markers on changed nets;
  `mfc6_1100`: 1, removed by one route repair), and every delivered file came out equal to R35's
  (`runs/hashes_reset_*.md5`, 19 of 19 files each).

- Function: on the release 1.1 sources the extended `test=reset` fails with the old RTL (`out_data`
  changes to a discarded result in the cycle after a one-cycle reset) and passes with the patch. In the
  copies of all three builds `signoff`'s design, bench (15 of 15) and mutant checks pass; the mutants
  leave the survivors that the verification notes list. Each term of the new enable left out by hand is
  caught by the same run.
- Layout ECO on each final database, placement and clock tree kept (`[frozen]` 5 of 5 for `mfc` and
  `mfc6`), the wire check showing only the listed nets changed, the gate's enable above the hold target of
  15 ps at FF (`6_2_eco_hold.txt`).
- SIGNOFF PASS on `signoff/mfc_reset.toml`, `signoff/mfc6_reset.toml` and `signoff/mfc6_1100_reset.toml` (28 checks each with `--record` in R35, 29 with `--release` in R36), each with the three modes at SS,
  TT and FF and the IR-drop limit of 1.22%; the four-state reset checks, scan shift (every chain), timing
  targets, placement check and view check pass on each.
- Paths from `scan_en` (6,987 endpoints in `mfc`, 9,455 in `mfc6`, 9,455 in `mfc6_1100`): setup
  +8,503.5 / +8,417.7 / +7,350.3 ps at SS over ten cycles, hold +34.3 / +21.4 / +26.7 ps at FF with
  the hold multiplier of nine, on the ECO's extraction (run record).
- The view check counts the registers without a rising clock edge in each mode: 0 of 6,978 in `mfc` in
  all three modes with the repaired Liberty, 6,963 of 6,978 in shift mode with the kit's own (seen once,
  R35).
- CI: 27 of 27 at `2503f12` in 1,440 s (R35), at `2d6a8f2` in 1,832 s and at `9e6cd98` in 1,325 s (R36), each on four pinned cores beside the builds. At `86041df` the
  early sign-off of all three designs had failed its `sdc` check, since the locked limits give no clock or
  port entries for the new mode; the configurations now state the functional mode's entries for it.

Open in this release:

- The IR drop of `mfc` is 1.216% against the limit of 1.22%, a margin of 0.03 mV.
- In R36 three steps peaked above their budget share (a route repair of `mfc6_1100`, 5.87 GiB against
  4.58; the sign-off runs of `mfc6-reset` and `mfc6_1100-reset`, 16.72 and 16.46 GiB against 16.27); the
  table of `scripts/flow_budget.py` is unchanged. The schedule estimate is that of release 2.1.
- The gate's enable is the slowest path from `rst_n` in `mfc6_1100`: +49.3 ps of setup at SS.
- Hold at FF of `mfc6` fell from +14.7 ps (R25) to +13.3 ps with the ECO, still above the +12.6 ps of
  `mfc`; `mfc` and `mfc6_1100` kept theirs. The path that moved was not read; the new wires' coupling to
  their neighbours is the likely cause.
- Releases 1.0, 1.1 and 2.0 keep the fault; their databases and configurations are unchanged.
- The placement check reads shift mode with the kit's Liberty (Open items below).

## Release 2.1: speed grade mfc6_1100

`mfc6_1100` is `mfc6` at 1.1 GHz (909 ps), 1.1 Gpixel/s at one beat per cycle, and a drop-in replacement
for it at the top: the same function, ports, pin positions, outline, macros, power grid, modes, targets,
testbench and cell name `mfc6`. `make mfc6_1100-source` makes its copy in `build/mfc6_1100/src` from the
sources of `mfc6` and `mfc6_1100/speed.patch` (the functional SDC at 909 ps and `design.json`), and
`make mfc6_1100-TARGET` runs any project target there, in the flow variant `1100`. Every pin is placed
from `mfc6_1100/mfc6_pins.tcl`, which `scripts/write_pins.tcl` wrote from the database of `mfc6`, before
the pin placer runs. `signoff/mfc6_1100.toml` has its own mode tables and a `[frozen]` table that keeps
ports, pins, pin order and outline against the final database of `mfc6`.

The figures below are from commits `cd4ac1b` to `1ebe241`, runs R26 to R34.

![mfc6_1100 after routing](runs/layout_mfc6_1100.png)

The picture is of the speed grade's final database (R28).

Closed:

- Trial (R26, [runs/26_mfc6_1100_trial.rst](runs/26_mfc6_1100_trial.rst)): release 2.0's sources at 909
  ps read +22.6 ps at SS after placement and +5.7 ps after global route with the sign-off constraints,
  with no overflow. No path called for an RTL cut, so the RTL is frozen as 2.0's and synthesis gives the
  same netlist (no growth against the budget of 366 um2, 55.99% at the floorplan). The macro
  read-to-write-back path has +566 ps, the running-sum loops +153 ps or more.
- First full pass (R28, [runs/28_mfc6_1100_first_pass.rst](runs/28_mfc6_1100_first_pass.rst)): SIGNOFF
  PASS on `signoff/mfc6_1100.toml` (28 checks, `[frozen]` 4 of 4 with 0 changes, goals 4 of 4 with the
  die area), the four-state reset checks, scan shift, timing targets, placement check and view check.
  `make mfc6_1100-lock` passes from the checkout (3 of 3 items), and `signoff run --release` passes on
  the same database (29 checks, record 17 of 17).
- `mfc6` rebuilt from committed sources (R27, [runs/27_mfc6_rebuild.rst](runs/27_mfc6_rebuild.rst)):
  identical to R25 up to `6_1_clock_vt.odb`, SIGNOFF PASS with R25's figures; its final database,
  netlist and views are hashed in `runs/hashes_mfc6.md5`, and its rows of `runs/signoff.csv` are renewed.
- The hold ECO of the speed grade routes only changed nets, as that of `mfc6`: flow settings are now
  read through the files that a design's settings include.
- `make signoff` schedules its builds by a memory budget of 44 GiB (`scripts/flow_budget.py`, plan
  section Release): each step takes its measured peak times 1.05 plus 0.25 GiB, a step never measured
  takes the whole budget, a route check of a hold ECO runs alone, and a later step passes a waiting one
  only where it ends first or fits beside it. The peaks come from R28's logs and from R32
  ([runs/32_step_peaks.rst](runs/32_step_peaks.rst)), which measured every other step in a memory cgroup
  of its own. Each build is signed off once by `signoff run --release` at four jobs (15.26 GiB, so it
  runs beside a detailed route), with its own checks beside it; three DRC draws and the comparison with
  the reference builds (`make compare-builds`) are steps of the make. The make still runs in a memory
  cgroup that fails it above 44 GiB. `make budget-test` shows a step held back and let through and the
  make failing at a ceiling set too low, in CI (R34, [runs/34_ci_budget.rst](runs/34_ci_budget.rst)).
  `scripts/release_schedule.py` estimates the make at 4.37 hours from the step times of R25, R27, R28,
  R31 and R32.
- R33 ([runs/33_release_schedule_run.rst](runs/33_release_schedule_run.rst)), the first `make signoff`
  under the budget, from a fresh clone of `80474dd`: 238 minutes, cgroup peak 37.29 GiB (under 44), no step over its
  share. SIGNOFF PASS with `--release` on all four configurations, every own check and both lock targets
  passing, the three DRC draws passing, and every build equal to its reference (1.x against R15 and R25,
  `mfc6` against R27, `mfc6_1100` against R28; GDS without date records, SPEF without its date line). It is
  not the release run: the four view sessions started at once and the mode sessions did not find the SS
  parasitics, so 1.x's views failed; the fix (`1ebe241`) was copied into the running clone before the 2.x
  views and the 1.x steps were run again by hand in a cgroup of their own (peak 16.09 GiB).
- CI carries the speed grade's line (R29, [runs/29_ci_speed_grade.rst](runs/29_ci_speed_grade.rst)).
- The route checker's markers of `mfc6` are sorted and tested (R30, see Open for `mfc6` below): no real
  violation, so the speed grade needs no fix for them.

| target | requirement | `mfc6_1100`, run R28 |
|---|---|---|
| setup slack | positive at SS, 909 ps | +36.1 ps (func, SS), +204.1 ps (TT), +250.0 ps (FF), shift +5.64 ns |
| hold slack | positive at SS and FF, at least +12.6 ps at FF inside | +15.0 ps (FF), +19.3 ps (TT), +29.6 ps (SS), the same in both modes |
| skew | 80 ps | 67.2 ps at SS, 41.8 ps at FF (own check); `signoff`'s clock skew 60.0 ps, port skew 32.7 ps, clock slew 55.4 ps |
| mean clock arrival | for the top's tree | 327.7 ps at SS, 193.3 ps at FF |
| drop-in | ports, pins, pin order, outline of `mfc6` | `[frozen]`: 0 changes in each |
| die area | goal 36,536 to 36,546 um2 | 36,541 um2 |
| utilization at the floorplan | 56% plus or minus one point | 55.99% |
| SLVT share | at most 35% (aim 30%) | 17.1% (13,642 of 79,714) |
| hold buffers | under 8% of cell area | 5.23% (7,895 buffers, 575.5 um2) |
| static IR drop | 3% per rail with 3.3 mW per SRAM; own drop at most 1.22% | 1.01% (7.07 mV) at 91.8 mW, an estimate from the SRAM's typical view |
| stall and broadcast group | positive at SS and FF, no exception | 1,240 endpoints, setup +40.8 / +380.5 ps, hold +64.0 / +22.5 ps (SS / FF) |
| throughput, latency | 1,000 pixels per 1,000 cycles, at most 35 cycles | 1,000, 31 cycles |
| cells | limit 104,000 | 70,924 after synthesis (`signoff`'s count), 79,714 after routing |
| scan | eight chains within one of each other | 1,179 or 1,180 flip-flops, shift simulated through all |
| bench, coverage | locked bench at 909 ps, at least 90% | 15 of 15 runs, lines 540 of 540, branches 117 of 117 |
| mutants (default draw) | sign-off's bars | 29 of 30 and 19 of 20; the two survivors of `mfc6` (verification notes) |
| CI | near 20 minutes | 26 of 26 in 1,088 s and 1,123 s on four cores (R29); 27 of 27 in 1,852 s beside a make signoff on the other cores (R34) |

Open for the speed grade:

- No release run of release 2.1 was made: R33 needed a fix during the run. The speed grade is delivered
  with the reset ECO of release 2.2, whose figures are above; the figures of this section are those of the
  build before that ECO.
- Between two sessions of a hold stage the budget lets another build's detailed route or sign-off run
  start, and the next route check, which runs alone, then waits for it (29 and 15 minutes in R33). The
  estimate (4.37 hours) does not see such gaps.
- The 1.x GDS and SPEF files have no reference hashes (R25 did not hash them); R33 compared the rest.
- The two mutant survivors of `mfc6` stand for the speed grade, since its RTL is that of `mfc6`.
- Hold at FF inside the block is +15.0 ps. The top should still time the block flat.
- Setup margin at SS is +36.1 ps, on the reciprocal's first stage, whose launch clock behind the guide
  statistics' gate arrives late. It was not tuned, since the target is met.
- The 1.x and 2.0 open items apply here too (SRAM typical-only view, sampled DRC, random points of the
  `rtl` check, `lock` not applicable in the copies).

## Release 2.0: six-lane derivative mfc6

`mfc6` is release 1.1's function at `LANES` = 6, so that all six candidates of every ingress beat are
scored, on its own outline at the same targets. Its sources are made by `make mfc6-source` from committed
files: a copy of the project in `build/mfc6/src` with `eco/saturation.patch` and then `mfc6/rtl.patch`
and `mfc6/bench.patch` applied, and vectors generated at six lanes. `rtl/` and the 1.1 patch are
unchanged, and `make mfc6-TARGET` runs any target of the project on the derivative. Releases 1.0 and 1.1
keep rebuilding and signing off from their own sources.

Release 2.0 is commit `19cfe4a`, run R25 ([runs/25_release_2_0.rst](runs/25_release_2_0.rst)). In a fresh
clone beside the locked limits, one uninterrupted `make signoff FLOW_THREADS=10 JOBS=10` rebuilt and
signed off release 1.0, the 1.1 ECO and `mfc6` in turn, never two detailed routes at once: SIGNOFF PASS on
`signoff/mfc.toml`, `signoff/mfc_eco.toml` and `signoff/mfc6.toml` (with its die-area goal),
`make mfc6-lock` passing, and every own check passing on every build, in 254 minutes. `signoff run
--release` then passed on all three configurations, `make check-views` passed on the 1.1 views and on the
`mfc6` views, and three further DRC draws (`--seed 1` to `3`) passed on the release GDS of `mfc6`.
Releases 1.0 and 1.1 came out byte-identical to R15 in the databases, netlists and views compared there
(the SPEF files were not compared), and their GDS files differ only in date fields.

![mfc6 after routing](runs/layout_mfc6.png)

The picture is of the release database of `mfc6` (R25): macros on the north and south core edges as in
`mfc`, on the larger outline.

Closed in this release:

- Synthesis of the six-lane sources repeats R1: 70,930 cells, 9,439 flip-flops, 17 clock gates (R16,
  [runs/16_mfc6_synthesis.rst](runs/16_mfc6_synthesis.rst)). From the start each second-pass macro pair
  has its own copy of the stage-24 bank select and of the other second-pass control registers.
- The trial placement read +54.8 ps of setup at SS with the sign-off constraints and global route had no
  overflow, so the RTL froze without cuts on `mfc6/rtl.patch` of commit `3818e43` (R17,
  [runs/17_mfc6_trial_layout.rst](runs/17_mfc6_trial_layout.rst)).
- The outline is fixed in `mfc6/config.mk`: core 187.920 x 185.760 um, die 192.240 x 190.080 um
  (36,540.98 um2), from 56% utilization of the frozen netlist. The locked limits of `mfc6` carry its
  die-area goal, 36,536 to 36,546 um2, which R23 and R25 passed.
- The static drop of 1.23% on release 1.0's grid (R18) was over the 1.22% that the derivative's grid must
  keep; M7 straps at half the pitch (`MFC_M7_PITCH` = 10.8 in `mfc6/config.mk`, release 1.0's grid
  unchanged) brought it to 0.86% (R20, [runs/20_mfc6_grid_trial.rst](runs/20_mfc6_grid_trial.rst)).
- The hold ECO of `mfc6` routes only the nets that it changes, in up to three passes, and measures the
  clock arrivals of its port budgets on the extracted wires as sign-off does (`MFC_HOLD_ROUTE`,
  `MFC_ECO_PARASITICS_FIRST` in `mfc6/config.mk`; R21, [runs/21_mfc6_hold_eco.rst](runs/21_mfc6_hold_eco.rst)).
  Hold at FF rose from +8.9 ps (R20) to +14.7 ps (R25). Release 1.0's hold ECO and database are
  unchanged (byte-identical to R15 in R25).
- After each pass the router's checker looks for markers between a changed net and another net, whose
  end-of-line rules the ECO route cannot see, and their changed nets are routed again with a keep-out,
  each step in a session of its own (R24, [runs/24_mfc6_route_repair.rst](runs/24_mfc6_route_repair.rst)).
  This closed the `routing` failure of R23 ([runs/23_mfc6_candidate.rst](runs/23_mfc6_candidate.rst)).
- `test=halfway_a` kills the tie-detection survivors of the `--seed 2` draws of all three configurations
  (verification notes, section Mutants).
- CI passes 19 of 19 in 652 s on four pinned cores (R22, [runs/22_ci_time.rst](runs/22_ci_time.rst)),
  against 1,363 s in R19; at commit `46bd7c8` it took 860 s beside the release run on the other cores, and
  957 s at `6319a0a` with nothing else running. The cause of that spread was not looked into.

| target | requirement | `mfc6`, release run R25 |
|---|---|---|
| setup slack | positive at SS | +51.4 ps (func, SS), +295.8 ps (TT), +351.6 ps (FF), shift +5.65 ns |
| hold slack | positive at SS and FF | +14.7 ps (FF), +21.1 ps (TT), +31.8 ps (SS), the same in both modes |
| skew | 80 ps | 64.2 ps at SS, 48.5 ps at FF over flip-flops and SRAM clock pins; `signoff`'s clock skew 64.2 ps, port skew 33.5 ps |
| scan | eight chains | 1,179 flip-flops in chains 0 and 4, 1,180 in the others, shift simulated through all |
| starting utilization, aspect | 56%, within 1.3:1 | 55.99% on the fixed outline, 1.01 |
| die area | goal 36,536 to 36,546 um2 (locked limits) | 36,541 um2 (die 192.24 x 190.08 um) |
| SLVT share | at most 35% of cells | 17.2% (13,659 of 79,413) |
| hold buffers | under 8% of cell area | 5.15% (7,766 buffers, 566.1 um2) |
| static IR drop | 3% per rail | 0.86% (6.00 mV) at 83.5 mW, an estimate from the SRAM's typical view |
| stall and broadcast group | positive at SS and FF | 1,240 endpoints, setup +120.6 / +480.7 ps, hold +64.9 / +23.3 ps (SS / FF) |
| throughput, latency | one pixel per cycle, at most 35 cycles | 1,000 per 1,000 cycles, 31 cycles |
| cells | planned about 71,000 | 70,924 after synthesis, 79,413 after routing |
| mutants (sign-off's default draw) | | 29 of 30 and 19 of 20 killed; survivors: bit 3 of a carry-save term of lane 2, `pass2_bank_s23_pair[1]` inverted |

The views of `mfc6` are in `build/mfc6/work/views`: `mfc6.gds`, `mfc6.lef`, `mfc6_ss.lib`, `mfc6_ff.lib`,
`mfc6_ss.spef`, `mfc6_ff.spef`, `mfc6.v`, `mfc6_func.sdc` and `mfc6_shift.sdc`; `doc/integration.rst`
(section Six-lane derivative mfc6) gives what a top needs beyond the notes of `mfc`.

Open for `mfc6`:

- Hold at FF inside the block is +14.7 ps. Flat timing at the top can read a block's hold 4 to 6 ps worse,
  so the top should still time `mfc6` flat.
- The two survivors of sign-off's default mutant draw stand, each looked at in the verification notes
  (section Mutants that survive): the carry-save bit is a constant zero whose inversion never changes the
  quotient (an exhaustive SAT check in a scratch copy), and with the high pair's bank-select copy inverted
  both read and write of a column move to the other macro, so no port changes. Neither the design nor the
  draw is changed for them.
- `signoff`'s DRC deck ran on 80 of the die's 400 windows in the release run; the three further draws ran on
  others, with their overlap not counted.
- The route check of the hold ECO reads the router's own checker, which reports 718 further markers over
  the final die (717 on the routed database; the ECO added 7 and removed 6). R30
  ([runs/30_route_markers.rst](runs/30_route_markers.rst)) sorted them: 661 of one net and 57 of two
  signal nets, none against an obstruction or a supply wire. Every one sits on a line of the checker's
  tiles and none is reported with the gcells moved, and the flow's deck finds nothing at them, so no real
  violation was found. That deck cannot see parallel spacing or tip-to-tip on M2 and M3, so for most of
  these markers the moved grid is the only evidence.
- The 1.x open items below apply to `mfc6` as well (SRAM's typical-only view, sampled DRC, random points of
  the `rtl` check, `lock` not applicable in the copies).

## Release 1.1

Release 1.1 adds bit 20 of the result word, `saturated`: 1 when the winning score sits at the upper limit
32767 and the index is not 7 (interface specification, section Result word). It was made the way a
released block takes a late change. The 1.0 RTL and scripts stay as they are, the RTL, model, vector and
test changes are the patch `eco/saturation.patch`, and `make eco` builds the change as an ECO on the routed
1.0 database, routing only the nets whose pins changed ([runs/14_saturation_eco.rst](runs/14_saturation_eco.rst)).
`signoff/mfc_eco.toml` signs it off from the patched copy, with a `[frozen]` table that keeps placement,
clock tree, pins, pin order and outline of 1.0. The view SDC files now stand alone
([runs/13_view_sdc.rst](runs/13_view_sdc.rst)).

Release 1.1 is commit `10b2b71`, run R15 ([runs/15_release_1_1.rst](runs/15_release_1_1.rst)). In a clean
clone beside the locked limits, one uninterrupted `make signoff FLOW_THREADS=11 JOBS=11` rebuilt and signed
off release 1.0, built and signed off the ECO, and wrote the 1.1 views: SIGNOFF PASS on both configurations
with every own check passing, 98 minutes. `signoff run --release` then passed on both, and
`make check-views` passed on the 1.1 views.

| ECO figure | release 1.0 (R12) | release 1.1 (R15) |
|---|---|---|
| cells added, removed, moved | | 13, 1 (the tie cell of `out_data[20]`), 0 |
| nets routed again | | 35 listed, 34 counted by `signoff`; 0 other nets changed |
| setup at SS / FF (func) | +59.5 / +350.1 ps | +59.5 / +349.7 ps |
| hold at FF / SS | +12.6 / +30.6 ps | +12.6 / +30.6 ps |
| new connections' hold at FF (target 15 ps) | | D +23.9 ps, scan input +42.2 ps, next scan input +25.7 ps |
| skew at SS / FF (own check), `signoff`'s clock skew | 67.3 / 44.2 ps, 59.2 ps | 67.3 / 44.2 ps, 59.2 ps |
| scan chain lengths | 871, 871, 872, 871, 871, 872, 871, 872 | 871, 871, 872, 871, 871, 872, 872, 872 |
| ECO route time | | 28 s of detailed route on 11 threads, 2.5 minutes for the ECO stage |

| view | file in `build/views` |
|---|---|
| routed layout | `mfc.gds` |
| abstract | `mfc.lef` |
| timing models at SS and FF | `mfc_ss.lib`, `mfc_ff.lib` |
| netlist | `mfc.v` |
| parasitics, one extraction written under each corner's name | `mfc_ss.spef`, `mfc_ff.spef` |
| constraints by mode, standing alone | `mfc_func.sdc`, `mfc_shift.sdc` |

## Release 1.0

Release 1.0 is commit `404fd5b`, signed off in run R12 ([runs/12_release.rst](runs/12_release.rst)). In a
clean clone beside the locked limits, `make signoff FLOW_THREADS=8 JOBS=8` rebuilt the block from RTL to
GDS, wrote the hand-off views and gave SIGNOFF PASS (29 checks, `lock` among them) with every own check
passing, and `signoff run signoff/mfc.toml --release` then passed as well. `make check-views` read the
views as the top level will and passed ([runs/11_view_check.rst](runs/11_view_check.rst)).

Closed in this release:

- Hold at FF rose from +5.2 to +12.6 ps by a hold ECO on the routed block, and a flavour swap after it
  brought SS setup to +59.5 ps (`runs/09_hold_eco.rst`).
- The die area meets the locked outline goal of 31,750 to 31,760 um2.
- The stopped SRAM clock ECO stage and its make target are removed.
- `make signoff` writes the views and fails on a missing or empty one.
- The abstract's obstructions cover the whole outline, and the netlist leaves out the physical cells.

Open items are listed below, and `doc/integration.rst` gives the top level what it needs to place, clock
and time the block.

**Status: release 1.1 signed off.** The figures below come from run R15 in [runs/runs.rst](runs/runs.rst),
made from commit `10b2b71`: release 1.1 on its ECO database unless a row says otherwise. The release run
R25 of commit `19cfe4a` rebuilt both 1.x builds byte for byte in the files compared (GDS apart from its
date fields) and gave the same figures.

## Targets and results

| target | requirement | measured |
|---|---|---|
| clock | 1.0 GHz, one clock | 1.0 GHz |
| setup slack | positive at SS, 5% OCV, 30 ps uncertainty | +59.5 ps (func, SS), +349.7 ps (func, FF), shift +5.67 ns |
| hold slack | positive at SS and FF, 10 ps uncertainty | +12.6 ps (FF), +30.6 ps (SS), the same in both modes |
| skew | 80 ps | 67.3 ps at SS, 44.2 ps at FF over flip-flops and SRAM clock pins; `signoff`'s clock skew figure is 59.2 ps |
| modes | functional, scan shift at 100 MHz | both timed at SS, TT and FF by `signoff` |
| scan | full scan in eight chains, clock gating | eight chains of 871 or 872 flip-flops, 872 in chains 2, 5, 6 and 7 (shift simulated through all), 15 clock gates |
| port budgets | ingress input 450 ps, egress output 400 ps | in the SDC from the mean clock arrival, port skew 39.9 ps |
| pin sides | ingress west, egress and scan east | as required (`scripts/check_floorplan.py`, `make check-views`) |
| starting utilization | 56% | 55.98% at the floorplan |
| aspect | within 1.3:1 | 1.01 (core 174.96 x 172.80 um, die 179.28 x 177.12 um, 31,754 um2) |
| routing layers | signals M1 to M7, M8 and M9 power | signal wire on M2 to M7 only |
| SLVT share | at most 35% of cells | 18.5% |
| hold buffers | under 8% of cell area | 4.8% (5,321 buffers, 388 um2) |
| static IR drop | 3% per rail, 3 mW per SRAM | 1.22% (8.5 mV), estimate from the SRAM's typical view and 3 mW per SRAM |
| stall and broadcast group | positive setup and hold at SS and FF, no exception | 838 endpoints, setup +152.6 / +502.4 ps, hold +74.1 / +23.3 ps (SS / FF) |
| throughput | one pixel per cycle | 1,000 pixel beats per 1,000 offered cycles |
| latency | at most 35 cycles | 31 cycles |
| backpressure | ready low on at least 30% of cycles, bit-exact | 54% low, bit-exact, no lost or repeated beat |
| cells | about 52,000 (estimate) | 53,516 after synthesis (53,405 in release 1.0), 59,240 after routing |

## RTL freeze

The RTL is frozen at commit `358c872` (`LANES` = 4), with the outline that 56% utilisation gives: core
174.96 x 172.80 um (30,233 um2), die 179.28 x 177.12 um (31,754 um2). After the freeze an RTL change needs
a reason from a report, a review finding or a failing test. Release 1.1's change to the RTL is in
`eco/saturation.patch`, and `rtl/` stays at the frozen sources of release 1.0.

## Open items

- Timing of paths through the SRAMs rests on the macro's typical-only view with a 10% derate, so those
  slacks and the IR drop are estimates.
- Hold slack at FF is +12.6 ps inside the block. Flat timing at the top can read a block's hold 4 to 6 ps
  worse, and the timing models leave out the block's OCV and its early clock-to-output, so the top should
  time the block flat or add the margins that `doc/integration.rst` gives.
- `signoff`'s DRC deck runs on a sampled fifth of the die's windows in each run (65 of 324, at the release
  too). R12 and three further draws on its GDS (`--seed 1` to `3`) passed, with their overlap not counted.
  Its `rtl` check rests on random cycles for 151 of 22,633 compare points.
- The design carries four candidate lanes of the planned six: trial synthesis gave about 9,050 cells a lane,
  so four lanes come nearest the 52,000-cell estimate (`runs/01_trial_synthesis.rst`).
- The 1.0 hold ECO stage still routes every signal wire again from the guides. Its scripts stay as they are,
  since release 1.0 is rebuilt from them. The cause of its `DRT-1231` stop is now known (a held wire of the
  first route ends on a pin whose access points lie in the next worker box), and the release 1.1 ECO routes
  only its changed nets with every other net held as fixed wiring (`runs/14_saturation_eco.rst`).
- `signoff`'s `lock` check can't compare the patched copy, which has no locked folder beside it. The locked
  files are the same in the copy, since the patch touches none of them, and `lock` is judged on release
  1.0's run from the checkout.
- The sign-off command's mutant draw on the patched sources puts no mutant in the flag's logic. Three
  hand-made faults of the flag were each caught by `test=saturation_flag` (`doc/verification.rst`).
- The placement check (`make place-check`) reads shift mode with the kit's Liberty, in which OpenSTA
  passes no edge through a clock gate whose test enable is held high, so there it times only the nine
  flip-flops outside the gates and the SRAMs; the placement check's flow mode
  (scan enable free) times the shift paths. The view check and the view SDC files read the Liberty repaired
  for shift mode (`scripts/icg_liberty.py`), and `signoff` makes the same repair.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation model of the fakeram7_64x256 macro |
| `model/` | bit-exact Python reference model, its tests, and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/xcheck/`, `tests/scan/` | benches of the four-state reset check and the scan shift check |
| `tb/` | self-checking top-level testbench |
| `eco/` | release 1.1 patch of the RTL, model, vectors and tests (`saturation.patch`), and the reset patch of the RTL and bench (`reset_hold.patch`) |
| `mfc6/` | the six-lane derivative's RTL and bench patches and its flow settings |
| `mfc6_1100/` | the speed grade's patch, flow settings and pin placement |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan, power grid, pin, scan, clock tree and ECO hooks, view writer |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan shift, timing targets, view check; hold report by stage, layout picture, pin file writer, memory budget and its test, schedule estimate, memory measurement, build hashes |
| `signoff/` | sign-off configurations of release 1.0, the ECO, `mfc6` and `mfc6_1100` and of their reset ECO builds, the shared part of the first three, and the locked limits |
| `doc/` | specification, plan, design review, verification and integration notes (reStructuredText) |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures |

## Building and testing

Required tools: OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

The test command is `make ci` (it runs `.ci/run`): model tests, the bench, mutants and coverage through
`signoff` for release 1.0, model tests, bench and mutants for the patched copy of release 1.1, model
tests, bench, mutants, coverage and the four-state reset check for `mfc6`, bench, mutants and coverage for
`mfc6_1100`, the four-state reset check of release 1.0, the test of the memory budget (`make
budget-test`), and for `mfc`, `mfc6` and `mfc6_1100` the flow through global placement with its checks and
the early sign-off run on the placed database. It ends with a line `N passed, N failed` (27 steps).
The lock item runs in `make function` from the project's root: with a locked folder beside the checkout it
compares the locked files (`PASS lock 3 of 3 items` in the CI run of R34), and without one `signoff` reports
it not applicable, with nothing compared.

| target | what it does |
|---|---|
| `make function`, `make coverage` | `signoff` lock, design, bench and mutants, and coverage |
| `make eco-source`, `make eco-function` | release 1.1: the patched copy in `build/eco/src`, and its lock, design, bench and mutants |
| `make eco` | release 1.1 ECO on the 1.0 final database, with its hold check, wire check and GDS |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `hold`, `setup`, `final` | flow stages, each saved as a database; `hold` and `setup` are the ECOs on the routed block |
| `make place-check` | constraints in each mode, macros, supply and the floorplan and scan targets |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, SS and FF Liberty and SPEF, netlist, SDC of the modes func, shift and scan_enable; fails on a missing or empty view |
| `make reset-eco`, `make reset-signoff` (and `mfc6-reset-…`, `mfc6_1100-reset-…`) | the reset ECO on the final database of release 1.1 (of `mfc6`, of `mfc6_1100`) in the copy `build/reset/src` of its sources with `eco/reset_hold.patch`, with its wire and hold checks and GDS; then its views, `signoff` run, own checks, view check and the placement check; `reset-TARGET` runs any target in that copy |
| `make reset-locks` | the lock item of the three configurations of the reset ECO, from the project's root |
| `make signoff` | release 1.0 to GDS with the 1.1 ECO, `mfc6` and `mfc6_1100` to GDS, the reset ECO on each of the three with its views, each signed off once by `signoff run --release` with every own check, three further DRC draws on the speed grade's GDS after its reset ECO and the comparison of every build before the reset ECO with its reference (R36: 13 of 13 steps PASS in 319 minutes); the builds run side by side at ten threads each within a memory budget of 44 GiB (`scripts/flow_budget.py`, waits and step peaks in `build/locks`), in a memory cgroup that fails the make above 44 GiB (`build/release/memory.log`), with a log and verdict per step in `build/release` |
| `make budget-test` | the budget and the ceiling on sleeping steps: a step held back while the budget is full and then let through, and `make signoff` failing at a ceiling set too low |
| `make compare-builds` | every base database, netlist and GDS against `runs/hashes_mfc.md5` (R15, R25), `runs/hashes_mfc6.md5` (R27) and `runs/hashes_mfc6_1100.md5` (R28), a GDS by its digest with the date records blanked; the references' view entries are skipped, since the make writes no base views |
| `make design-signoff` | one design's views, `signoff` run, own checks, placement check and view check |
| `make mfc6-source`, `make mfc6-TARGET` | the derivative's copy in `build/mfc6/src`, and any target above run there (for example `mfc6-place`, `mfc6-function`, `mfc6-design-signoff`) |
| `make mfc6-lock` | the derivative's lock, judged from the project's root |
| `make mfc6_1100-source`, `make mfc6_1100-TARGET`, `make mfc6_1100-lock` | the same for the speed grade, in `build/mfc6_1100/src` and the flow variant `1100` |
| `make timing-groups STAGE=5_1_grt GROUP_SLACK=30` | setup endpoints of a saved stage under a slack limit at SS with the sign-off constraints, by start and end unit, with the macro, stall, broadcast and running-sum paths |
| `make stage-timing STAGE=5_1_grt` | worst slack of a saved stage at SS and FF with the sign-off constraints |
| `make check-views` | reads the views as the top level will: abstract placed at R0 and MX, models against the routed block, SPEF annotation |
| `make own-checks` | four-state reset, scan shift and timing-target scripts on the final database |

`build/` holds all results and is not committed.
