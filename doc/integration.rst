Palette-MFC integration notes
=============================

``mfc`` is delivered as one hard block with one clock. These notes give what the top level needs to place
it, feed it, clock it and time it. The behaviour at the ports is in the interface specification, and the
sizes and budgets are derived in the implementation plan.

Views
-----

``make signoff`` builds the block from a clean checkout: release 1.0, the release 1.1 ECO on it and the
reset ECO on that (section Changes in release 2.2). The hand-off views come from the reset ECO's final
database, in ``build/reset/work/views``. Each timing view comes from a session with only its own corner
loaded, so the fast view carries fast clock-to-output delays. ``make check-views`` reads the views as the
top-level flow will (``runs/11_view_check.rst``, ``runs/13_view_sdc.rst``).

================================  ==========================================================================
file                              contents
================================  ==========================================================================
``mfc.gds``                       routed layout with fill, macros merged
``mfc.lef``                       abstract with pins, supply straps, and obstructions over the whole outline
``mfc_ss.lib``, ``mfc_ff.lib``    timing models at SS (0.63 V, 100 C) and FF, functional mode
``mfc_ss.spef``, ``mfc_ff.spef``  extracted parasitics for flat timing, one extraction written twice
``mfc.v``                         final netlist with the scan chains and the clock tree, without fill,
                                  decap and tap cells
``mfc_func.sdc``                  functional mode, 1.0 GHz
``mfc_shift.sdc``                 scan shift mode, 100 MHz
``mfc_scan_enable.sdc``           functional mode with ``scan_en`` free, for the paths from ``scan_en``
================================  ==========================================================================

The SDC files are written by ``make views`` from the block's constraints, one file for each mode that
serves both corners. They source no file and read no environment variable, and they name only objects of
``mfc.v`` and of the kit's libraries, so a plain OpenSTA session with the views reads them as they are. The
SDC files delivered with release 1.0 called a procedure file of the sign-off command instead, and should be
replaced by ones written by ``make views``.

Shift mode and the clock gates' Liberty: in the kit's Liberty of the integrated clock gates
(``ICGx*_ASAP7_75t_*`` in the ``asap7sc7p5t_SEQ_*`` files), the ``CLK`` to ``GCLK`` timing group that
carries the clock while the gate is open is a falling-only arc with ``when : "(ENA) + (!ENA * SE)"``,
beside an unconditional arc with both edges. ``mfc_shift.sdc`` holds ``scan_en``, the test enable of every
clock gate, at 1, which makes that condition always true, and OpenSTA then passes no rising edge through
any clock gate: only the nine flip-flops outside the gates and the six SRAMs are clocked, and the scan
chains, ``scan_in`` to the first flip-flop and the last flip-flop to ``scan_out`` go untimed. Before
timing shift mode, the top must read copies of those Liberty files in which each such timing group of a
clock gate's output pin has lost its ``when`` and ``sdf_cond`` lines, every other line kept.
``scripts/icg_liberty.py`` writes these copies (ten timing groups in each file), and ``make views`` writes
the view SDC files, and ``make check-views`` times them, with the copies read, so that every register is
clocked in every mode. The sign-off command makes the same repair in its own copy. The functional and
scan-enable modes hold ``scan_en`` at 0 or leave it free, where the copies and the kit's files time alike.

Changes in release 1.1
----------------------

- ``out_data[20]`` carries the saturation flag of the result word (interface specification, section Result
  word). It was tied low in release 1.0 and is now driven by a result register through a port buffer by
  its pin, like bits 19:0, so the timing models gain its clock-to-output arcs.
- Scan chain 6 holds 872 flip-flops instead of 871. The other chains, the ports and the scan order outside
  chain 6 are as they were.
- The outline, the pins, the macros, the supply straps and every cell and wire of release 1.0 are kept. The
  ECO adds 13 cells on former filler sites, removes the tie cell of ``out_data[20]`` and routes 35 nets.
- The SDC files stand alone and give every port budget against a named register clock pin (below).

Changes in release 2.2
----------------------

Release 2.2 applies the reset ECO to ``mfc`` (on release 1.1), to ``mfc6`` and to ``mfc6_1100``.

- ``out_data`` keeps the last result shown through a reset and the cycles after it, until the next result
  is shown (interface specification, section Flow control). In releases 1.0, 1.1 and 2.0 it changed twice
  with ``out_valid`` low when a reset started while results were leaving.
- ``rst_n`` now also reaches the enable of the result clock gate, through a new buffer on the port's first
  cell and a copy of the enable gate of ``out_valid`` placed by the clock gate. Its 500 ps input budget is
  unchanged. The gate's enable has +126.4 ps (``mfc``), +108.5 ps (``mfc6``) and +49.3 ps
  (``mfc6_1100``) of setup at SS, and +104.3, +101.8 and +89.9 ps of hold at FF (run R35).
- The ECO adds those two cells and a buffer for the copy's ``reset_active`` input, removes and moves
  none, and routes six nets again. The outline, pins,
  macros, supply straps, scan chains and every other cell and wire are kept, so the top swaps the views
  without any other change.
- The views gain ``<top>_scan_enable.sdc``, and shift mode needs the Liberty repair under Views.

Placement and pins
------------------

========================  ================================================================================
item                      value
========================  ================================================================================
outline                   179.28 x 177.12 um (31,754 um\ :sup:`2`), origin at the lower left corner
orientation               R0 or MX only, since the ingress must face west and the egress east
ingress pins              west edge on M4, between the two first-pass macros
egress and scan pins      east edge on M4
``clk`` and ``rst_n``     south edge on M5
supply pins               ``VDD`` and ``VSS`` on M9, 1.6 um straps, 10.8 um apart
routing inside            M1 to M7 for signals, M8 and M9 for the supply mesh
========================  ================================================================================

The block reads no input above ``in_tdata[127]``. Bits 175:128 of a pixel beat carry the references of
candidates 4 and 5, for which no lane is built, and bits 255:176 are reserved, so the upstream unit may
drive all of them with any value.

The abstract obstructs every layer up to M9 over the whole outline, so no top-level wire crosses the
block. The view writer widens each obstruction to the outline, since the block's own shapes stop 2.1 um
short of the north edge. The census unit must sit beside the west edge, since the ingress budget leaves 450 ps of the period
outside the block.

Power
-----

The block's static drop is measured with its M9 straps as ideal sources, at the workload activity and
3 mW for each SRAM macro. The block keeps its own drop at or below 1.22% of the supply, a limit that its
sign-off enforces for ``mfc``, ``mfc6`` and ``mfc6_1100`` alike, so the top-level grid up to those straps
may drop at most 1.78% more, since the sum must stay within the 3% limit of each rail. The drop of ``mfc``
is 1.22% (8.5 mV) at 70.3 mW in runs R12 and R15. The top should strap M9 along the block's straps, or land
bumps on them, rather than feed the block from its edges.

Clock
-----

``clk`` enters on the south edge and drives the block's own tree, which balances the flip-flops with the
SRAM clock pins. The top-level tree should treat ``clk`` as one sink with the block's mean clock arrival
at its registers as insertion delay, so that the block's registers are clocked with the top's. The port
budgets count from that arrival.

==============================================  ==========  ==========  ==========
figure (run R15, release 1.1)                   SS          TT          FF
==============================================  ==========  ==========  ==========
mean clock arrival at the registers             310.8 ps    228.8 ps    183.5 ps
skew over flip-flops and SRAM clock pins        67.3 ps                 44.2 ps
worst setup slack, functional mode              +59.5 ps    +302.5 ps   +349.7 ps
worst hold slack, functional and shift mode     +30.6 ps    +19.8 ps    +12.6 ps
==============================================  ==========  ==========  ==========

The mean arrival at TT was read in run R12. The ECO of release 1.1 added one sink to a leaf of the tree and
no clock cell, and the SS and FF means read on its views are 310.8 and 183.5 ps.

The top's tree should deliver the edge to the block's ``clk`` pin earlier than to its own registers by the
block's mean arrival at each corner, so that both sets of registers are clocked together. The port budgets
count from that arrival, and the block's port registers lie within 39.9 ps of it at SS and 22.1 ps at FF
(port skew).

Reset and test
--------------

``rst_n`` is synchronous and active low, and is registered at the port. It may be driven by the top's
reset synchroniser directly. There is no asynchronous reset inside the block.

The block has eight scan chains of 871 or 872 flip-flops (872 in chains 2, 5, 6 and 7) from ``scan_in[i]`` to ``scan_out[i]``. Every
chain inverts once for each flip-flop (the scan flip-flop has only an inverted output). ``scan_en`` selects
shift and is also the test enable of every clock gate. It must change only while the clock runs at the
100 MHz shift rate, within 0.5 ns of a rising edge, since the paths from ``scan_en`` are timed over one
shift period. In functional operation ``scan_en`` must be tied or held low.

The paths from ``scan_en`` to the scan enable of every scan flip-flop and the test enable of every clock
gate are timed in the scan-enable mode, ``mfc_scan_enable.sdc``: the functional constraints with
``scan_en`` free and ``set_multicycle_path -setup 10`` and ``-hold 9`` from ``scan_en``, one shift period.
The top times them with that file, or with ``mfc_func.sdc`` in which the case analysis on ``scan_en`` is
replaced by those two commands. Sign-off times this mode at SS, TT and FF on every delivered build.

Port budgets
------------

Each budget is the part of the 1 ns period left outside the block, counted from the block's mean clock
arrival at its registers. The minimum delay outside is 0 on every port.

==============================================  ===========  =========
ports                                           direction    outside
==============================================  ===========  =========
``in_tdata``, ``in_tuser``, ``in_tvalid``       input        450 ps
``in_tready``                                   output       450 ps
``out_ready``                                   input        400 ps
``out_data``, ``out_valid``                     output       400 ps
``rst_n``, ``scan_en``, ``scan_in``             input        500 ps
``scan_out``                                    output       500 ps
==============================================  ===========  =========

In shift mode every port has 4,000 ps of the 10 ns period outside.

The view SDC gives every budget against a named register clock pin
(``set_input_delay -clock clk -reference_pin``, and likewise for outputs). The pin is the one whose arrival,
midway between early and late, lies nearest the mean arrival at SS and FF together, and the SDC sets the
clock propagated. The timer then counts a maximum delay from the pin's late arrival and a minimum delay from
its early arrival, at whatever corner it times. Sign-off read the same budgets from the block's constraints,
where the sign-off command names the register nearest the mean at the one corner of each of its sessions.
The two count from points that lie within a fraction of a picosecond of each other, so the view SDC times
the ports as sign-off did. On the release 1.0 database every port slack and arrival agrees within 0.32 ps,
in both modes and at both corners (run record "Hand-off view SDC"). Budgets written as numbers would need a
file for each mode and corner, since a port delay takes no corner and the mean arrival is 310.8 ps at SS
against 183.5 ps at FF.

Each mode has its own reference pin. In shift mode, with the repaired clock-gate Liberty of section Views,
the mean arrival over every register is 310.8 ps at SS and 183.5 ps at FF (view check of run R35), and
the pin is chosen against those figures. Because the pin is named rather than computed, the SDC may be
read before or after the SPEF. The pin exists only in ``mfc.v``. A top that times the block from its
timing models counts the budgets from the clock edge at ``clk`` and moves that edge by the mean arrival, as
described under Clock.

Timing at the top
-----------------

- Time the top flat with ``mfc.v`` and ``mfc_ss.spef`` where possible. ``mfc_ss.spef`` and ``mfc_ff.spef``
  come from the kit's one set of extraction rules and differ only in their header, so they are not a
  maximum and a minimum RC. The top should read the one file at both corners. Hold inside the block is
  +12.6 ps at FF after the hold ECO (runs R12 and R15), and flat timing can read a block's hold 4 to 6 ps worse than
  the block alone.
- The timing models leave out the block's 5% OCV, since ``write_timing_model`` sets the derates aside, and
  a derate at the top does not scale a model's setup and hold arcs. At the block's inputs the routed block
  with its derates reads up to 27 ps at SS and 15 ps at FF worse than the model. A top that times the
  block from its models must add 30 ps at SS and 16 ps at FF to the block's setup and hold at its inputs.
- The models carry only the late clock-to-output. For hold at the top, the earliest ``out_data`` and
  ``in_tready`` leave the block up to 18 ps (SS) and 9 ps (FF) before the models say. Time hold at those
  ports flat, or take 20 ps at SS and 10 ps at FF off the models' clock-to-output.
- ``out_valid`` leaves the block through a port net of about 135 um and 23 fF, whose slew at the pin is
  about 190 ps at SS. Its model clock-to-output is up to 7 ps early against the routed block.
- The timing models and the view SDC set no driving cell on the ports, so the top's own driver is counted
  once. The block was signed off with a ``BUFx4_ASAP7_75t_R`` driving every input, ``clk`` included, and
  a 5 fF load on every output, which the SDC keeps. A top that times the block alone from the views adds
  ``set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]`` after the SDC to obtain the sign-off
  figures. In the chip the top's own drivers and wires take its place.
- Paths through the SRAM macros rest on the macro's typical-only timing view with a 10% derate at every
  corner, so their slacks are estimates.

``make check-views`` holds the models to these margins and every other boundary figure to 5 ps of the
routed block (``runs/11_view_check.rst``). It also times each view SDC, read alone, against the block's
constraints as sign-off reads them, and holds every port slack and arrival, the worst slacks and the
reference pin's arrival against the mean to 1 ps.

Six-lane derivative mfc6
------------------------

``mfc6`` is a second hard block with the function of release 1.1 at six lanes (interface specification,
section Six-lane derivative mfc6). Its ports, pin edges and layers, clock, reset, modes, scan ports and port
budgets are those of ``mfc``. The rules under Timing at the top apply to it as well, and ``make signoff``
holds its views to the same margins with the view check. What differs for the top is listed below.

- Every view carries the cell name ``mfc6``, so that both blocks can sit in one library. ``make signoff``
  writes them from the reset ECO's database into ``build/mfc6/work/reset/work/views`` as ``mfc6.gds``,
  ``mfc6.lef``, ``mfc6_ss.lib``, ``mfc6_ff.lib``, ``mfc6_ss.spef``, ``mfc6_ff.spef``, ``mfc6.v``,
  ``mfc6_func.sdc``, ``mfc6_shift.sdc`` and ``mfc6_scan_enable.sdc``. The SDC files stand alone like those
  of ``mfc`` and name a reference pin of ``mfc6.v``.
- The outline is larger than that of ``mfc``, and the pin positions follow it. The orientation rule (R0
  or MX only) still holds. The figures below are those of the release run R25, whose floorplan and placed
  databases are byte-identical to those of R20 and R23.

  ========================  ============================================================================
  item                      value
  ========================  ============================================================================
  outline                   192.24 x 190.08 um (36,540.98 um\ :sup:`2`), fixed in ``mfc6/config.mk``
  ingress pins              west edge on M4, ``in_tdata`` between y = 66.9 and 138.9 um
  egress and scan pins      east edge on M4, between y = 12.2 and 149.3 um
  ``clk`` and ``rst_n``     south edge on M5, at x = 37.7 um
  supply pins               ``VDD`` and ``VSS`` on M9, 1.6 um straps, 10.8 um apart, as in ``mfc``
  ========================  ============================================================================
- ``in_tdata[175:128]``, the references of candidates 4 and 5, is read. ``mfc`` never reads these bits,
  and a top built for it may drive them with anything and leave them untimed. ``mfc6`` registers them at
  the port like bits 127:0, against the same 450 ps input budget. The census unit must deliver them with
  the rest of the beat, and the top must time them. Bits 255:176 stay reserved and may carry any value.
- The grid of ``mfc6`` keeps the block's own static drop below the 1.22% of ``mfc``, so that the top keeps
  its share of 1.78% of the 3% limit on each rail. Its M7 straps stand 10.8 um apart instead of 21.6, and
  it drops 0.86% (6.00 mV) at 83.5 mW on the workload (R25, as in R20; an estimate from the SRAM's typical view and
  3 mW a macro). On the grid of ``mfc`` it dropped 1.23% (R18). The M9 straps and pins are those of
  ``mfc``.
- The clock figures and the port skew of ``mfc`` do not carry over. The top's tree should deliver the edge
  to the ``clk`` pin of ``mfc6`` earlier than to its own registers by the mean arrival of ``mfc6`` itself,
  at each corner, and the port budgets count from that arrival. In the delivered build (run R35) the mean
  clock arrival is 320.0 ps at SS and 189.3 ps at FF, ``signoff``'s clock skew 64.2 ps and the port skew
  42.6 ps. Hold at FF inside the block is +13.3 ps (R35), above the +12.6 ps of ``mfc``, so the 4 to 6 ps
  by which flat timing can read worse still leave a margin; the top should time ``mfc6`` flat all the
  same.
- The scan chains are longer. There are still eight, each from ``scan_in[i]`` to ``scan_out[i]``, within
  one flip-flop of each other and inverting once for each flip-flop: 1,179 flip-flops in chains 0 and 4
  and 1,180 in the others (R18, R20 and R25).

Speed grade mfc6_1100
---------------------

``mfc6_1100`` is ``mfc6`` closed at 1.1 GHz (909 ps). It has the function, ports, pin positions and
layers, outline, macros, power grid, modes and cell name of ``mfc6``, so the top swaps the views and keeps
its floorplan and netlist. Sign-off compares its ports, pin shapes, pin order and outline with the final
database of ``mfc6`` and finds no change (R28). What differs for the top is listed below, with the
figures of the delivered build, after the reset ECO (run R35).

- ``make signoff`` writes the views from the reset ECO's database into
  ``build/mfc6_1100/work/reset/work/views`` under the names of ``mfc6`` (``mfc6.gds``, ``mfc6.lef``,
  ``mfc6_ss.lib``, ``mfc6_ff.lib``, ``mfc6_ss.spef``, ``mfc6_ff.spef``, ``mfc6.v``, ``mfc6_func.sdc``,
  ``mfc6_shift.sdc``, ``mfc6_scan_enable.sdc``). The timing models and the functional SDC are those of
  a 909 ps clock. Each timing model was written in a session with its corner alone.
- The top's clock must run at 909 ps or slower. Its port budgets stay absolute: 450 ps of input delay at
  ingress and 400 ps of output delay at egress, as for ``mfc6``, so the neighbours keep the same time on
  their side of the ports.
- The tree of the speed grade gives other arrivals. The mean clock arrival is 327.7 ps at SS and 193.3 ps
  at FF (``mfc6``: 320.0 ps and 189.3 ps), with ``signoff``'s clock skew at 60.0 ps and the port skew at
  32.6 ps. The top balances its tree to these arrivals when it swaps the views, as it did for ``mfc6``.
- Hold at FF inside the block is +14.9 ps, above the +12.6 ps target, so the 4 to 6 ps by which flat
  timing can read worse still leave a margin. The top should time the block flat all the same.
- The block draws 91.8 mW on the workload at 909 ps, against 83.5 mW for ``mfc6``, with 3.3 mW a macro.
  Its own static drop is 1.01% (7.07 mV on VDD), within the 1.22% that leaves the top its share of 1.78% of
  the 3% limit on each rail. Both figures are estimates from the SRAM's typical view.
- Scan is that of ``mfc6``: eight chains of 1,179 or 1,180 flip-flops, shift at 100 MHz.
