# Palette-MFC

`mfc` is the motion-field cleanup filter of an automotive vision SoC: a guided cost-volume filter that takes
one pixel beat per cycle from the optical-flow engine, computes a Hamming cost for each candidate vector,
smooths each cost plane with two 5x5 guided-filter passes and sends out the index of the lowest filtered
cost. It is hardened as one block on ASAP7 at 1.0 GHz with six fakeram7_64x256 line buffers and four
candidate lanes (`LANES` = 4, set at trial synthesis), and handed to the top level as routed GDS, LEF,
SS/FF Liberty, netlist, SPEF and SDC.

![mfc after routing](runs/layout_final.png)

Macros (dark) sit on the north and south core edges, the second-pass pairs face a shared channel (yellow),
ingress pins are on the west edge, egress and scan pins on the east edge, clock and reset on the south.
Blue cells are logic, green cells are scan flip-flops.

**Status: signed off.** One `make signoff` in a fresh clone of commit `93d9e56` (run R9) rebuilt the block
from RTL to GDS, and `signoff run signoff/mfc.toml` gave SIGNOFF PASS with every own check passing. The
rebuild repeats run R8, on which the figures were first recorded, exactly ([runs/08_clean_rebuild.rst](runs/08_clean_rebuild.rst)).

## Targets and results

Figures come from run R9 in [runs/runs.rst](runs/runs.rst): `make signoff` from a clean clone of commit `93d9e56`, which runs the flow, the whole `signoff run signoff/mfc.toml` and `make own-checks`.

| target | requirement | measured |
|---|---|---|
| clock | 1.0 GHz, one clock | 1.0 GHz |
| setup slack | positive at SS, 5% OCV, 30 ps uncertainty | +56.6 ps (func, SS), +349.4 ps (func, FF), shift +5.67 ns |
| hold slack | positive at SS and FF, 10 ps uncertainty | +5.2 ps (FF), +29.2 ps (SS) |
| skew | 80 ps | 67.3 ps at SS, 44.1 ps at FF over flip-flops and SRAM clock pins; `signoff`'s clock skew figure is 59.3 ps |
| modes | functional, scan shift at 100 MHz | both timed at SS and FF by `signoff` |
| scan | full scan in eight chains, clock gating | eight chains of 871 or 872 flip-flops (shift simulated through all), 15 clock gates |
| port budgets | ingress input 450 ps, egress output 400 ps | in the SDC from the mean clock arrival, port skew 39.9 ps |
| pin sides | ingress west, egress and scan east | as required (`scripts/check_floorplan.py`) |
| starting utilization | 56% | 55.98% at the floorplan |
| aspect | within 1.3:1 | 1.01 (core 174.96 x 172.80 um, die 179.28 x 177.12 um) |
| routing layers | signals M1 to M7, M8 and M9 power | signal wire on M2 to M7 only |
| SLVT share | at most 35% of cells | 18.6% |
| hold buffers | under 8% of cell area | 4.6% (5,098 buffers, 372 um2) |
| static IR drop | 3% per rail, 3 mW per SRAM | 1.22% (8.5 mV), estimate from the SRAM's typical view and 3 mW per SRAM |
| stall and broadcast group | positive setup and hold at SS and FF, no exception | 838 endpoints, setup +150.8 / +498.8 ps, hold +74.3 / +23.5 ps (SS / FF) |
| throughput | one pixel per cycle | 1,000 pixel beats per 1,000 offered cycles |
| latency | at most 35 cycles | 31 cycles |
| backpressure | ready low on at least 30% of cycles, bit-exact | 54% low, bit-exact, no lost or repeated beat |
| cells | about 52,000 (estimate) | 53,405 after synthesis with scan, 59,007 placed |

## RTL freeze

The RTL is frozen at commit `358c872` (`LANES` = 4), with the outline that 56% utilisation gives: core
174.96 x 172.80 um (30,233 um2), die 179.28 x 177.12 um (31,754 um2). After the freeze an RTL change needs
a reason from a report, a review finding or a failing test.

## Open items

- Timing of paths through the SRAMs rests on the macro's typical-only view with a 10% derate, so those
  slacks and the IR drop are estimates.
- The ECO stage that moves SRAM clock taps along the tree on the routed block (`make eco`,
  `flow/eco_sram_clock.tcl`) was stopped in its detailed route and is not on the path to the GDS
  (`runs/06_clock_eco.rst`). The Vt swap of `flow/eco_clock_vt.tcl` closed the skew instead.
- Hold slack at FF is +5.2 ps inside the block. Flat timing at the top can read a few picoseconds worse, so
  the top should time the block flat from its netlist and SPEF (`doc/integration.rst`).
- `signoff`'s DRC deck runs on a sampled fifth of the die's windows in each run. R9 and four further draws
  (`--seed 1` to `4`) passed, with their overlap not counted. Its `rtl` check rests on random cycles for
  154 of 22,633 compare points.
- The design carries four candidate lanes of the planned six: trial synthesis gave about 9,050 cells a lane,
  so four lanes come nearest the 52,000-cell estimate (`runs/01_trial_synthesis.rst`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation model of the fakeram7_64x256 macro |
| `model/` | bit-exact Python reference model, its tests, and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/xcheck/`, `tests/scan/` | benches of the four-state reset check and the scan shift check |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, floorplan, power grid, pin, scan, clock tree and ECO hooks, view writer |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan shift, timing targets, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan, design review, verification and integration notes (reStructuredText) |
| `runs/` | run table, run records, layout pictures and the recorded sign-off figures |

## Building and testing

Required tools: OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

The test command is `make ci` (it runs `.ci/run`): model tests, the bench, mutants and coverage through
`signoff`, the four-state reset check, the flow through global placement with its checks, and the early
sign-off run on the placed database. It ends with a line `N passed, N failed`.

| target | what it does |
|---|---|
| `make function`, `make coverage` | `signoff` lock, design, bench and mutants, and coverage |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | flow stages, each saved as a database |
| `make place-check` | constraints in each mode, macros, supply and the floorplan and scan targets |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, SS and FF Liberty and SPEF, netlist, SDC |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks |
| `make own-checks` | four-state reset, scan shift and timing-target scripts on the final database |

`build/` holds all results and is not committed.
