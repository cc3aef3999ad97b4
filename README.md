# Palette-MFC

`mfc` is the motion-field cleanup filter of an automotive vision SoC: a guided cost-volume filter that takes
one pixel beat per cycle from the optical-flow engine, computes a Hamming cost for each candidate vector,
smooths each cost plane with two 5x5 guided-filter passes and sends out the index of the lowest filtered
cost. It is hardened as one block on ASAP7 at 1.0 GHz with six fakeram7_64x256 line buffers and handed to
the top level as routed GDS, LEF, SS/FF Liberty, netlist, SPEF and SDC.

![mfc after clock tree synthesis](runs/layout_cts.png)

Macros (dark) sit on the north and south core edges, the second-pass pairs face a shared channel (yellow),
ingress pins are on the west edge, egress and scan pins on the east edge, clock and reset on the south.
Blue cells are logic, green cells are scan flip-flops.

**Status: not signed off.** The design runs through routing in the flow. The full `signoff` run and the
open items are listed below and in `signoff/pending`.

## Targets and results

Figures come from the runs named in [runs/runs.rst](runs/runs.rst), at the commit given there.

| target | requirement | measured | run |
|---|---|---|---|
| clock | 1.0 GHz, one clock | 1.0 GHz, setup met after global routing at SS (estimated parasitics) | R4 |
| throughput | one pixel per cycle | 1,000 pixel beats per 1,000 offered cycles | bench `test=workload` |
| latency | at most 35 cycles | 31 cycles | bench `test=workload` |
| randomized backpressure | ready low on at least 30% of cycles, bit-exact | 54% low, bit-exact, no lost or repeated beat | bench `test=backpressure +seed=1` |
| cells | about 52,000 (estimate) | 50,789 after synthesis at `LANES` = 4 | R3 |
| starting utilization | 56% | 55.94% (core 172.4 x 172.8 um) | R3 |
| aspect | within 1.3:1 | 1.00 | R3 |
| pin sides | ingress west, egress and scan east | as required, `scripts/check_floorplan.py` | R3 |
| routing layers | signals M1 to M7, M8 and M9 power | as required | R3 |
| scan | eight chains, clock gating | eight chains of 871 or 872 flip-flops, 15 clock gates | R3 |
| skew | 80 ps | 134.8 ps at SS, 96.4 ps at FF (placement parasitics), open | R4 |
| SLVT share | at most 35% of cells | 14.0% | R4 |
| hold buffers | under 8% of cell area | 4.9% after the clock tree | R4 |
| static IR drop | 3% per rail | not measured yet | |
| stall and broadcast group | positive setup and hold slack at SS and FF | +103.5 / +55.7 ps at SS, +516.6 / +17.8 ps at FF (placement parasitics) | R4 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | simulation model of the fakeram7_64x256 macro |
| `model/` | bit-exact Python reference model, its tests, and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, power grid, pin, scan and clock tree hooks |
| `scripts/` | own checks: floorplan and scan targets, four-state reset, scan shift, timing targets |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, plan and design review (reStructuredText) |
| `runs/` | run table, run records and layout pictures |

## Building and testing

Required tools: OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the `signoff` command, which is the project's sign-off.

The test command is `make ci` (it runs `.ci/run`): model tests, the bench, mutants and coverage through
`signoff`, the four-state reset check, the flow through global placement with its checks, and the early
sign-off run on the placed database.

Other targets:

| target | what it does |
|---|---|
| `make function` | `signoff` lock, design, bench and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, each saved as a database |
| `make place-check` | constraints in each mode, macros, supply and the floorplan and scan targets |
| `make signoff` | the flow to GDS, the whole `signoff` run and the own checks |
| `make own-checks` | four-state reset, scan shift and timing-target scripts |

`build/` holds all results and is not committed.
