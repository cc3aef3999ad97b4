Palette-MFC implementation plan
===============================

``mfc`` is one hardened block on ASAP7 at 1.0 GHz. It filters the cost volume of four candidate vectors per
pixel (``LANES`` = 4) at one pixel per cycle, behind the optical-flow engine, with six fakeram7_64x256
macros as line buffers. The interface and the arithmetic are specified in the interface specification.
This document gives the pipeline, the memories, the clocking and the floorplan, and derives the main sizes
and margins.

Throughput
----------

The front camera gives 8.3 Mpixel at 60 frames per second and four surround cameras 2 Mpixel at 30, which
is about 740 Mpixel/s. Stripes of 128 columns overlap by eight, so the block must take about 800 Mpixel/s.
At one pixel per cycle and 1.0 GHz it offers 1,000 Mpixel/s. The sustained workload measures the rate
(``FIGURE pixels_per_kcycle``, accepted pixel beats per 1,000 offered cycles, goal 1,000).

Lane count
----------

The plan was sized for six lanes, with ``LANES`` to be set between 4 and 6 at trial synthesis. Run R1
(``LANES`` = 6) measured a lane at about 9,050 cells without buffers and 9,500 with them, against the
7,000 estimated, and 67,911 logic cells for the block. The four-lane synthesis recorded with R1 gave
48,506 logic cells, 3,500 from the 52,000 estimate, while five lanes would give about 58,900. We build
four lanes.

With four lanes there are four cost planes, each with its own first-pass sums, a, b, second-pass sums
and score, and an argmin over four candidates. The beat layouts, the six-lane word layout of the line
buffers and the six macros stay as planned. The interface specification states what happens to candidates
4 and 5 of a beat and to their mask bits.

Pipeline
--------

One lockstep pipeline takes one slot per cycle. Bubbles travel as invalid slots, so a stripe drains without
more input. A slot is in stage k during cycle k after its transfer in cycle 0.

=========  ========================================================================================
stage      work
=========  ========================================================================================
0          beat transferred into the port register
1          decode, column and row counters, census XOR, popcount and clip, first-pass SRAM read
2          first-pass history arrives and is written back shifted with the new row
3 to 4     guide squares, guide times cost products, 5-row column sums
5          horizontal running sums, entering column added and leaving column subtracted in one cycle
6 to 7     variance term D and each lane's covariance C
8 to 16    reciprocal of D
17         broadcast register, m and s to every lane
18 to 20   a
21 to 23   b, second-pass SRAM read issued
24         second-pass read data, column sums of a and b, write-back
25         second-pass running sums
26 to 27   score
28 to 29   argmin
30         egress register
=========  ========================================================================================

The result for pixel (y, x) is complete with beat (y+4, x+4) and leaves in cycle 31, four cycles inside the
limit of 35.

The running sums are the only loops. Each is one adder of at most 21 bits with its hold multiplexer, and
they cannot be pipelined because every cycle adds the entering column and subtracts the leaving one.

Configuration travels with the slot. A stripe can still drain while the next one has started and a third
configuration is pending, so every slot carries the epsilon up to stage 6 and the mask up to the argmin.
The shortest stripe (9 rows of 10 columns, 90 beats) is longer than the pipeline, so at most two stripes
are in flight.

Line buffers
------------

=================================  =========  ====================================  =======  ==========
instances                          bank       word fields (four history rows)       written  with data
=================================  =========  ====================================  =======  ==========
``u_fp_even``, ``u_fp_odd``        even, odd  guide and costs of candidates 0 to 5  128      96
``u_sp_lo_even``, ``u_sp_lo_odd``  even, odd  a and b of lanes 0 to 2               240      240
``u_sp_hi_even``, ``u_sp_hi_odd``  even, odd  a and b of lanes 3 to 5               240      80
=================================  =========  ====================================  =======  ==========

A first-pass row is 32 bits (an 8-bit guide and six 4-bit cost fields), and a second-pass row holds a
10-bit a and a 10-bit b for each of three lanes. The fields of the absent lanes 4 and 5 are written as
zero and never read, so the south second-pass pair holds lane 3 alone. The bits above those listed are
written as zero.

Each macro has 64 words of 256 bits and one port. Even columns use one macro of a pair and odd columns the
other, so 128 columns fit in 64 words. A bank reads a column in one advancing cycle and writes the shifted
word back in the next, while the next column is read from the other bank. The first and second passes use
separate macros, since each pass needs a read and a write per column. The shifted history for the write
comes straight from the read data, so only the new row, the address and the enables leave flip-flops.

Clocking
--------

There is one clock, ``clk``. The stall is the registered ``out_ready``, copied once for each quadrant by four
parallel port registers that synthesis keeps apart. Each copy drives the stage enables of its quadrant.
The copies serve the ingress and first pass, lanes 0 to 2 with the north second-pass pair, lane 3 with the
south pair, and the guide statistics with the argmin and egress.
Every module with stage registers has its own clock gate (``mfc_clock_gate`` around ICGx1_ASAP7_75t_R),
whose enable is "not stalled or in reset" and whose test enable is ``scan_en``. The gate samples its enable
against a clock that arrives ahead of the flip-flops' clock, so the stall has less than a full period to
reach it. The port registers, the skid, ``in_tready`` and the egress valid bit run on the ungated clock.

The SRAM clock pins are balanced with the flip-flops rather than clocked early. The macro inputs (address,
enables and new-row bits, about 350 pins) need 50 ps of hold, which is paid for with delay cells.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C with 5% on-chip variation. Of the 1,000 ps period, 30 ps is setup
uncertainty and the clock skew target is 80 ps. The ingress input delay is 450 ps, since the census unit sits
beside the block, and the egress output delay is 400 ps. Port budgets count from the mean clock arrival at
the registers. The stall and broadcast paths carry no timing exception.

Sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in the shift mode. The implementation flow
leaves it free instead, so that hold repair also covers the shift paths, and gives the paths from
``scan_en`` ten cycles for setup (nine for hold). This is the one multicycle path. It holds because
``scan_en`` only changes while the clock runs at the 100 MHz shift rate, within its 0.5 ns input delay
after a rising edge, so the next capturing edge comes 10 ns after the launching one. The scan shift bench
checks that assumption at each change of ``scan_en``.

Test
----

Full scan in eight balanced chains. Flip-flops are mapped to DFFHQN in synthesis and swapped to SDFH by
script after the floorplan, then stitched by location after global placement, entering and leaving on the
east edge. SDFH has only an inverted output, so each chain inverts.

Floorplan
---------

The core is sized from the synthesised cell area after the scan swap and the macro area at 56%
utilisation, near square, with the height a multiple of 2.16 um so that macros flush with the north and
south edges have their M4 pins on track (``flow/floorplan_size.tcl``). At ``LANES`` = 4 the netlist holds
about 7,600 um\ :sup:`2` of cells and the six macros 9,337 um\ :sup:`2` (33.25 x 46.8 um each), which
gives a core of 174.96 x 172.80 um and a die of 179.28 x 177.12 um, an aspect of 1.01.

.. code-block:: text

    north
    +----------------------------------------------------------+
    |[fp_even]>      [sp_lo_even]> ch <[sp_lo_odd]               |
    |                                                          |
    W  ingress, Hamming,    lanes, guide statistics,    argmin, E
    |  first pass           reciprocal, second pass     egress  |
    |                                                          |
    |[fp_odd]>       [sp_hi_even]> ch <[sp_hi_odd]               |
    +----------------------------------------------------------+
    south (clk and rst_n between fp_odd and sp_hi_even)

- The fakeram pins all lie on the macro's west edge on M4, so a macro whose pins face east is mirrored
  (MY). The first-pass macros face east into the ingress and first-pass logic. Each second-pass pair faces
  a 20 um channel just east of the centre, which a soft blockage keeps clear in global placement.
- A hard keep-out of 2.16 um surrounds each macro, and rows shorter than 10 um beside a macro are blocked,
  since they get no tap and hold no useful logic.
- Ingress pins are on the west edge, egress and scan pins on the east edge, and clock and reset on the
  south edge between ``u_fp_odd`` and ``u_sp_hi_even``.
- Signals route on M2 to M7. M8 and M9 carry power only.

Power grid
----------

Rails on M1 and M2 follow the rows, M5 straps at 5.4 um pitch run over the macros and land on their M4
supply bars, M6 and M7 straps connect to a mesh of 1.6 um straps on M8 and M9 at 10.8 um pitch, where the
block's supply pins are. The V6 and V8 via arrays use a cut pitch of 0.078 um and 0.114 um, since the
stock arrays break the cut spacing of the rule deck. The static drop limit is 3% of the supply per rail,
with 3 mW per SRAM.

RTL freeze
----------

The RTL is frozen at ``LANES`` = 4 with the outline above. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test.

Release 1.1
-----------

Release 1.1 adds the saturation flag of the result word as an ECO on the routed release 1.0 database. The
1.0 RTL and scripts stay as they are, so that make still rebuilds and signs off release 1.0, and the RTL
change with its model, vector and test changes is a patch that make applies to a copy of the project.

- One register, ``result_saturated`` in ``mfc_egress``, under the existing result clock gate and without
  reset, loads (score is 32767) and (index is not 7). Latency, throughput and backpressure behaviour do
  not change.
- The register and its compare cone come from a synthesis of the patched RTL. The cone reads the stage-30
  score and index registers, so it is copied into the database by register name, and its own cells and
  nets get new names.
- The register is a scan flip-flop on the leaf net of the result clock gate, placed among the result
  registers on a free site whose M2 pin bars stay clear of the wires of the first route. It joins chain 6,
  of 871 flip-flops, so that the chains stay within one of each other. ``out_data[20]`` loses its tie cell
  and gets a port buffer by its pin.
- Only the nets whose pins change are routed. Every other net is held as fixed wiring during the detailed
  route, since a wire of the first route can end on a pin whose access points lie in another worker box
  of the router, which then stops with ``DRT-1231``.
- The new data and scan connections keep the hold target of the 1.0 hold ECO, 15 ps at FF on the
  extraction.

Release 2.0: six-lane derivative mfc6
-------------------------------------

``mfc6`` is the function of release 1.1 at ``LANES`` = 6 and scores all six candidates that a pixel beat
carries. It keeps the six macros, the ports, the clock, the modes, the targets and the instance names of
``mfc``, and takes a larger outline. Releases 1.0 and 1.1 stay as they are and keep rebuilding and signing
off.

=====================================  ====================================================================
item                                   name
=====================================  ====================================================================
top module, cell name of every view    ``mfc6``
sources                                ``build/mfc6/src``, made by ``make mfc6-source``
RTL and bench changes                  ``mfc6/rtl.patch``, ``mfc6/bench.patch``
flow settings                          ``mfc6/config.mk``
sign-off configuration                 ``signoff/mfc6.toml``, with the locked ``signoff/mfc6.limits.toml``
                                       and the shared ``signoff/mfc_common.toml``
make targets                           ``mfc6-TARGET`` runs any target of the project in the copy (for
                                       example ``mfc6-place``), ``mfc6-lock`` judges the lock from the
                                       project's root
=====================================  ====================================================================

The views carry the name ``mfc6``, so that both blocks can sit in one library.

Sources
~~~~~~~

``make mfc6-source`` copies the project without its build folder, applies ``eco/*.patch`` and then
``mfc6/*.patch``, and generates the vectors at six lanes with ``model/gen_cases.py``. Only files whose
content differs are replaced in the copy, so that a flow step running there keeps its inputs.
``mfc6/rtl.patch`` renames the top to ``mfc6``, sets ``LANES`` to 6 and adds the bank-select copies below.
``mfc6/bench.patch`` holds the bench, the vector generator and the model tests at six lanes. ``rtl/`` and
``eco/saturation.patch`` do not change. A further RTL change for ``mfc6`` needs a reason from one of its
reports and goes into ``mfc6/rtl.patch``.

At six lanes every field of the line-buffer words listed above is written with data. A first-pass row holds
the guide and six costs (128 bits over four rows), and each second-pass pair holds a and b of three lanes
(240 bits).

Bank-select copies
~~~~~~~~~~~~~~~~~~

The worst setup path of both placed runs R2 and R3 starts at the second-pass bank select
``u_control/pass2_bank_s24``. It picks the even or odd read word of each second-pass pair and reaches the
multiplexers through a buffer tree of about 280 ps. At four lanes it drives 320 multiplexer bits (240 of
``u_sp_lo_*`` and the 80 bits of lane 3 in ``u_sp_hi_*``), and at six lanes 480.

Each second-pass pair therefore gets its own copy of ``pass2_bank_s24``, and of the other control registers
that reach both pairs (the bank select, access and address of stages 23 and 24). The copies are kept apart
in synthesis like the quadrant copies of the registered ready, and each is placed beside its pair. A copy
then drives 240 multiplexer bits, fewer than the 320 that met timing at four lanes. The copies load in the
same stages as the registers they replace, and the latency stays 31 cycles.

The RTL of ``mfc6`` is frozen once its first placed and globally routed run (run R17) has been read and
the cuts that it calls for are in.

Size and outline
~~~~~~~~~~~~~~~~

Trial synthesis at six lanes (R1, on older RTL) gave 71,204 cells, 9,422 flip-flops and 17 clock gates.
The current sources repeat that count (R16): 70,726 cells for release 1.1 at six lanes, and 70,930 with
the pair copies, with 9,439 flip-flops and 17 clock gates. A lane takes about 9,500 cells with its
buffers, against the 7,000 estimated, so ``mfc6`` is near 71,000 cells rather than the 52,000 of the
requirements' estimates. The locked cell limit stays 104,000, twice the estimate, which lets synthesis
give up to 156,000 cells by the sign-off command's size ratio. The planned size of ``mfc6`` is about
71,000 cells.

The outline follows the rule of release 1.0: the cells after the scan swap and the macros at 56%
utilization, near square, with the height a multiple of 2.16 um and the width a multiple of 0.432 um.
It was derived once, at the RTL freeze after R17, and written into ``mfc6/config.mk`` as a fixed core
and die.

=====================  ========================================  ========================================
figure                 ``mfc6`` (frozen RTL, R17)                ``mfc`` (release 1.0)
=====================  ========================================  ========================================
cells after scan swap  10,195.2 um\ :sup:`2`                     about 7,600 um\ :sup:`2`
macros                 9,336.6 um\ :sup:`2`                      9,336.6 um\ :sup:`2`
core                   187.920 x 185.760 um (34,908.02            174.96 x 172.80 um (30,233 um\ :sup:`2`)
                       um\ :sup:`2`), 55.95%
die                    192.240 x 190.080 um (36,540.98            179.28 x 177.12 um (31,754 um\ :sup:`2`)
                       um\ :sup:`2`)
aspect                 1.01                                      1.01
=====================  ========================================  ========================================

The 1.0 flow derives the core from the synthesized cell area on every build. Near 10,200 um\ :sup:`2`,
another 30 um\ :sup:`2` of cells can swap the width and height of the core, and 45 um\ :sup:`2` can move the
die by about 84 um\ :sup:`2`, so a die-area goal would fail after any change of the netlist. The outline of
``mfc6`` is therefore fixed in its flow settings, and later netlist changes move the utilization and
never the outline. The floorplan check holds the utilization within one point of 56%, so that on this
core the cells may lie between about 9,863 and 10,561 um\ :sup:`2` after the scan swap. With the outline
fixed, the locked limits of ``mfc6`` carry its die area as a goal, 36,536 to 36,546 um\ :sup:`2`.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The 1.0 floorplan was drawn for six lanes, and ``mfc6`` fills it with the same scripts. They take every
position from the outline and from objects found by query, and reuse no coordinate of the 1.0 outline.

- The first-pass macros sit at the west end of the north and south edges, facing east. The second-pass
  pairs face the shared channel, ``u_sp_lo_*`` on the north edge and ``u_sp_hi_*`` on the south edge. Every
  macro lies flush with its core edge.
- Lanes 0 to 2 lie in the north half and lanes 3 to 5 in the south half, each beside its second-pass
  macros. At four lanes the south half held lane 3 alone. The guide statistics and the reciprocal sit at
  the centre, and each quadrant has its copy of the registered ready.
- Pin sides and layers are those of 1.0. The power grid is that of 1.0, with its straps spaced from the
  new outline.
- One clock tree, rooted on the south edge between ``u_fp_odd`` and ``u_sp_hi_even``, serves about 9,500
  flip-flops, 17 clock gates and six macro clock pins, with skew within 80 ps over the flip-flops and the
  macro clock pins together.

Budgets
~~~~~~~

Setup. The same placement report read +111.2 ps at four lanes (R3) and +42.8 ps at six (R2), a cost of
about 68 ps for six lanes at placement. With the sign-off constraints the four-lane sources read +34.4 ps
at global placement (R10) and -14.6 ps at global route before the Vt repair (R5), and ended at +59.5 ps
routed (R12). Without relief ``mfc6`` would read about -34 ps placed and -83 ps at global route before
repair. The relief is the bank-select copies from the start, an SLVT share that may rise from the 18.5% of
release 1.1 toward the limit of 35%, and, for a path that no placement fixes, a cut in the RTL of ``mfc6``
before its freeze, with the report that calls for it.
With the copies in, the trial R17 read +54.8 ps at global placement with the sign-off constraints and
+12.8 ps at global route with the flow's, so no cut was needed.

Stall and broadcast group. At four lanes the group had +152.6 ps of setup at SS and +23.3 ps of hold at FF
(R15). At six lanes the broadcast and the stall reach 1.5 times the loads across a die 7.2% wider (192.24 against 179.28 um), and
the group must stay positive at SS and FF with no timing exception.

Hold. The macro inputs driven from flip-flops (address, enables and new-row bits) grow from 256 to 352,
since the new rows of the south pair carry three lanes (120 bits against 40) and those of the first pass
six costs (64 bits against 48). Each needs delay cells for the macros' 50 ps of hold. Hold buffers were
4.8% of cell area in R15, against the limit of 8%.
Inside ``mfc6`` hold at FF should reach the +12.6 ps of ``mfc``, since flat timing at the top can read 4
to 6 ps worse. The hold ECO of ``mfc6`` therefore routes only the nets that it changes, in up to three
passes, and measures the clock arrivals for its port budgets on the extracted wires, as sign-off does
(R21). The router reads the held nets as special wiring and does not see the end-of-line rules of their
ends (R23), so after each pass the router's checker looks for markers between a changed net and another
net, and their changed nets are routed again with a keep-out beside the held wire's end, each step in a
session of its own (R24).

IR drop. At four lanes the block drew about 70 mW on the workload, 36.6 mW of it in the macros (R6), and
dropped 1.22% per rail. The logic's power scales with its cells, about 1.4 times, which gives about 84 mW
and raises the logic's power per unit of core area by about 19%. On the 1.0 grid a drop in proportion would
be about 1.45%. The grid of ``mfc6`` keeps its own drop at or below 1.22%, with closer straps where needed,
so that the top keeps its share of 1.78% of the 3% per rail. If it cannot, the integration notes of
``mfc6`` state the smaller share that the top then has.
On the 1.0 grid the first full pass dropped 1.23% (R18). With the M7 straps at 10.8 um instead of 21.6,
so that each M6 strap is fed every 10.8 um, it drops 0.86% (R20), and ``mfc6/config.mk`` sets that pitch.

Scan. Eight chains of about 1,180 flip-flops (the 9,422 of R1 over eight), within one flip-flop of each
other.

Sign-off and build
~~~~~~~~~~~~~~~~~~

``signoff/mfc6.toml`` signs ``mfc6`` off against the targets of ``mfc``, with the same own checks.
``make signoff`` rebuilds and signs off release 1.0, the release 1.1 ECO and then ``mfc6``, from a clean
checkout to GDS, and writes the views of both blocks. The three run in sequence, never two detailed routes
at once. ``mfc6`` is estimated at about 79,000 placed cells (R1's count grown by the 1.11 ratio of routed
to synthesised cells of release 1.1), near two hours to GDS on 11 threads and about 26 GB in detailed
routing, so two routes side by side could exceed the 48 GB of the build machine. The whole run is estimated
at about four hours. Because every design is rebuilt in one run, a change to a shared script cannot break
one of them unseen.

CI runs the lock, model tests, bench with mutants, coverage and four-state reset check of ``mfc6`` beside
those of ``mfc``, and its flow through global placement with the placement checks and
``signoff run --early`` on its placed database. The aim is about 20 minutes in all, and on four cores
it took 23 minutes (run R19).

Release 2.1: speed grade mfc6_1100
----------------------------------

``mfc6_1100`` is ``mfc6`` at 1.1 GHz, a period of 909 ps, which raises the rate from 1.0 to 1.1 Gpixel/s
at one beat per cycle. It replaces ``mfc6`` at the top without any change there: the function, ports,
outline, pin positions, macros, power grid, modes, targets and testbench are those of ``mfc6``, and every
view carries the cell name ``mfc6``.

=====================================  ====================================================================
item                                   name
=====================================  ====================================================================
top module, cell name of every view    ``mfc6``
sources                                ``build/mfc6_1100/src``, made by ``make mfc6_1100-source``
changes over ``mfc6``                  ``mfc6_1100/speed.patch``: the functional SDC at 909 ps and
                                       ``design.json`` (period, target, flow settings)
flow settings                          ``mfc6_1100/config.mk`` (includes ``mfc6/config.mk``), flow variant
                                       ``1100``
pins                                   ``mfc6_1100/mfc6_pins.tcl``, written by ``scripts/write_pins.tcl``
                                       from the database of ``mfc6``, placed by ``mfc6_1100/pins.tcl``
sign-off configuration                 ``signoff/mfc6_1100.toml``, with the locked
                                       ``signoff/mfc6_1100.limits.toml`` and its own mode tables
make targets                           ``mfc6_1100-TARGET`` in the copy, ``mfc6_1100-lock`` from the root
=====================================  ====================================================================

Targets
~~~~~~~

The targets are those of ``mfc6`` at the shorter period. Port budgets stay absolute (450 ps of input delay
at ingress, 400 ps of output delay at egress), since the neighbours' clock-to-output and wires do not
shrink with our period, so the block keeps 459 ps and 509 ps of those paths. Setup is met at SS, hold at SS
and FF, and hold at FF inside the block reaches +12.6 ps. Skew stays within 80 ps, SLVT at most 35% of
cells, hold buffers under 8% of cell area. The static drop is 3% per rail with 3.3 mW per macro, the 3 mW
of release 1.0 scaled by the clock, and the block's own drop stays at or below 1.22%, so that the top's
share of 1.78% holds. Latency stays at most 35 cycles at one beat per cycle, and the stall still reaches
every pipeline register, clock-gate enable and macro enable in the next cycle.

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

``make mfc6_1100-source`` copies the project, applies the patches of release 1.1, then those of ``mfc6``,
then ``mfc6_1100/*.patch``, and generates the vectors as for ``mfc6``. In the copy,
``constraints/mfc_func.sdc`` is the speed grade's own functional SDC, with the clock at 909 ps and every
other line as in ``mfc6``. The mode tables of ``signoff/mfc_common.toml`` cannot be changed by a file that
includes it, so ``signoff/mfc6_1100.toml`` states its own, with the scan insertion, retiming notes and
allowed ports of ``mfc6`` and their reasons.

Pins
~~~~

The pin placer of ``mfc6`` picks each slot by wire length from the placement, so any netlist change would
move bits to other slots. The speed grade places every pin before the pin placer runs, at the position,
layer and size that it has in the database of ``mfc6``. The placer then finds no pin left to place.
``scripts/write_pins.tcl`` wrote the file from that database, and ``[frozen]`` in the sign-off
configuration compares ports, pin shapes, pin order and outline with the final database of ``mfc6``.

Trial and RTL freeze
~~~~~~~~~~~~~~~~~~~~

The budget against 2.0 gave about -36 ps after placement at 909 ps (2.0 read +54.8 ps there at 1 ns), so
the plan held a set of cuts in reserve: a bank-select copy per lane, a register stage at each lane for the
broadcast, a register behind the macros' read data that feeds only the column sums, and splits of at most
four of the reciprocal's eight stages. Each would go into the speed grade's patch with the report that
calls for it.

The trial R26 built 2.0's sources at 909 ps through global route and read +22.6 ps at SS after placement
and +5.7 ps after global route with the sign-off constraints, with no overflow. The timing-driven placer and
the repair at global route absorbed the shorter period. The worst paths are the reciprocal's first stage
(+5.7 ps, where the launch clock behind the guide statistics' gate arrives 76 ps late), the second-pass
running sums of lane 4 (+14.7 ps) and the high pair's bank select (+18.1 ps). The macro read-to-write-back
path has +566 ps, and the running-sum loops +153 ps or more. No path calls for a cut, so the RTL is frozen
as release 2.0's, and synthesis gives the same netlist (10,210 um\ :sup:`2` of cells at the floorplan,
55.99%, within the growth budget of 366 um\ :sup:`2`). Latency stays 31 cycles.

Budgets and results
~~~~~~~~~~~~~~~~~~~

=========================  ==========================================  ==========================================
budget                     against release 2.0                         first full pass (R28)
=========================  ==========================================  ==========================================
setup at SS                2.0 routed would read -39.6 ps at 909 ps    +36.1 ps
stall and broadcast group  +120.6 ps at SS becomes about +29.7 ps      +40.8 ps at SS, +22.5 ps hold at FF
latency                    31 of 35 cycles, four stages in reserve     31 cycles, no stage added
hold at FF                 more SLVT and shorter paths lower it        +15.0 ps, 5.23% of cell area in buffers
SLVT                       toward 30%, at most 35%                     17.1%
power and drop             about 92 mW, drop toward 0.95%              91.8 mW, 1.01% (7.07 mV)
cells at the floorplan     at most 366 um\ :sup:`2` of growth           none (the netlist of ``mfc6``)
=========================  ==========================================  ==========================================

No cut was made, so the reserve of four pipeline stages and the growth budget are untouched. The drop rose
a little more than the 10% of power, and stays within the 1.22% that leaves the top its share.

Release
~~~~~~~

From release 2.1 ``make signoff`` rebuilds four builds: 1.0 with the 1.1 ECO, ``mfc6`` and
``mfc6_1100``, and runs three further DRC draws on the speed grade's GDS and the comparison of every build
with its reference. In sequence the builds take about 6.5 hours, so they run side by side, each at a fixed
ten threads.

From release 2.2 the make signs off the three delivered builds, each after the reset ECO on its final
database (``flow/reset_eco.mk``): release 1.1 of ``mfc``, ``mfc6`` and ``mfc6_1100``. The steps
``mfc-reset``, ``mfc6-reset`` and ``mfc6_1100-reset`` run the ECO, the views, the sign-off run, the own
checks and the view check of each, ``reset-locks`` the lock item of the three configurations, and the DRC
draws run on the speed grade's GDS after its ECO. Releases 1.0 and 1.1 and the 2.x builds before the ECO
are still rebuilt and compared with their references, and no longer signed off in the make; their steps
stay in the ``Makefile`` for a run by hand. In R36 the make of ``2d6a8f2`` passed all 13 steps from a
fresh clone in 319 minutes, with a cgroup peak of 37.43 GiB; the estimate below is that of the release
2.1 form and was not redone.

The first schedule (R27, R28, R31) put every step on a routed database under one route lock, and the
heavy ones under a memory lock that they held alone. R31 showed its cost: both 2.x global routes (2.7 GB)
waited 21 minutes behind release 1.0's detailed route, and the locked steps alone came to nearly five
hours. The release schedule replaces both locks with a memory budget.

*Budget.* The make has 44 GiB. Each step takes a share equal to its measured peak times 1.05 plus
0.25 GiB and waits until the share is free (``scripts/flow_budget.py``). The table of peaks sits in that
script, each entry with the run and log that measured it: the flow's own time wrapper in the logs of R28
for the light stages and the detailed route, and R32 for the sessions on a routed database, each measured
in a memory cgroup of its own on R28's build. A step that the table does not list, or whose peak was never
measured, takes the whole budget, and so does a route check of a hold ECO (37.3 GiB, R32), which runs
alone. A detailed route (25.7 GiB) runs beside light steps; two detailed routes, or a route and a hold ECO
pass, never fit together. The cgroup ceiling of 44 GiB over the make's whole process tree
(``scripts/memory_peak.py``) stays the hard bar; the make fails above it.

*Order.* Waiting steps go by priority, then arrival. The first that does not fit is given the earliest
time at which the running steps, ending as their table's minutes estimate, leave room for it; a later step
may pass it only if it fits now and ends before that time, or fits in the room left then (backfilling).
Light steps therefore never wait behind a detailed route while the budget has room for them. The detailed
routes, hold ECO sessions and route checks form one chain, since no two of them fit at once, so the order
of the builds on that chain sets the end of the make (priorities in the ``Makefile``).

*Sign-off.* Each build is signed off once, by ``signoff run --release``, which also compares its figures
with ``runs/signoff.csv``. At ten jobs a sign-off run peaks at 21.3 GiB (R32) and so joins the chain; at
four jobs it peaks at 15.3 GiB and runs beside a detailed route, taking about twice as long off the
chain. The release's sign-off runs use four jobs (``RELEASE_SIGNOFF_JOBS``). The three DRC draws
(one thread each, ``--only drc --seed N``) start once both 2.x final stages exist, so that no draw of about
50 minutes holds a share while a route check, which runs alone, waits for it. ``make compare-builds``
compares 1.0 and 1.1 with the MD5 prefixes of R15 and R25 (``runs/hashes_mfc.md5``), ``mfc6`` with R27 and
the speed grade with R28, a GDS by its digest with the date records blanked. The references also list the
base builds' views, which the make no longer writes (the delivered views come from the reset ECO's
databases), so the comparison skips them (``--skip views/``).

*Test.* ``make budget-test`` (in CI) shows a route check held back behind a detailed route and then let
through, a synthesis step passing beside them, a global route held back, and ``make signoff`` of one
step that takes 400 MiB failing at a ceiling of 0.2 GiB and passing at 4 GiB.

*Where the time goes.* The chain of steps that cannot pair holds about 157 minutes of work: three detailed
routes (25.0, 28.5 and 28.1 minutes), release 1.0's hold ECO, which routes every wire again (23.0), the
2.x hold ECO passes (about 32) and nine route checks of about 2.5 minutes each, which run alone. A
sign-off run at four jobs (about 34 minutes, R32) or a DRC draw (about 51) that holds a share when a route
check arrives delays that check until it ends, and the checks come in bursts after each hold pass. So the
own checks run beside their build's sign-off run, the two corner sessions of a build's views run side by side and then its two mode sessions,
which read the SS parasitics of the first, and the DRC draws wait for both 2.x final
stages.

*Estimate.* ``scripts/release_schedule.py`` plays the make's lines through the budget's own admission rule
and table, with the step times of R25, R27, R28 and R31 and R32's sign-off time at four jobs. Of the six
orders of the three builds it gives 262.2 to 328.2 minutes; the Makefile takes the earliest, the speed
grade first, then release 1.x, then ``mfc6``: 4.37 hours for the make, with the comparison of the builds
inside it. The builds end at about 187 (1.x), 246 (both 2.x) and the DRC draws at 262 minutes. That
meets the aim of 4.5 hours by 8 minutes, with the sign-off runs at four jobs; at ten jobs they
join the chain and the estimate passes five hours. The steps that hold it are the chain above and the
route checks' waits (36 and 29 minutes for the speed grade's). Started about an hour into a session, the
make would end after the five and a half hours within which a release run must be stopped and landed, so
the release run starts at a session's beginning.

CI adds the speed grade's design, bench, mutants and coverage, its flow through global placement with the
placement checks and ``signoff run --early``, and ``make budget-test``. The lock item runs in ``make
function`` from the project's root, where it compares the locked files when a locked folder is beside the
checkout.
