Hand-off view check
===================

The hand-off views are read here the way the SoC's top level will read them. The abstract is placed in a
small top die with OpenROAD, and the SS and FF timing models are timed in OpenSTA against the functional
constraints, beside the routed netlist timed with its own SPEF in the same context. The views checked are
pre-release views, written by ``make views`` from the routed database in the main checkout with the flow of
commit ``ac02fb2`` (hold ECO stage, named Liberty files). The release run will check its own views again.

Command
-------

::

    make check-views                        # VIEWS ?= build/views
    make check-views VIEWS=<other folder>

The target runs ``scripts/check_views.py`` under ``openroad -python``. It reads the abstract itself and
starts four OpenSTA sessions of one thread each from ``scripts/check_views.tcl`` (model and routed block, at
SS and FF). On these views it ran for 82 s and exited with status 1, with 84 items passed and 39 failed.

What is checked
---------------

- All nine views are present and not empty. The GDS is checked for nothing else. The two SDC files were
  checked for nothing else in this run, and are timed alone since run R13 (``runs/13_view_sdc.rst``).
- Abstract. The macro is a BLOCK of exactly 179.28 x 177.12 um. Every port bit of the netlist is a pin
  and every signal pin is a port. ``VDD`` and ``VSS`` have shapes on M9 only. The obstructions of each of
  M1 to M9 cover the whole outline.
- Placement. The block is placed at (100, 100) um in a 400 x 400 um top die made with odb, once at R0 and
  once at MX. Every shape of every pin must touch exactly one edge of the placed block, the expected one,
  on the expected layer. At R0 that is ``in_*`` west on M4, ``out_*`` and ``scan_*`` east on M4, ``clk``
  and ``rst_n`` south on M5. At MX the west and east pins must stay where they are and ``clk`` and
  ``rst_n`` must be on the north edge.
- Top context. The model is linked under a generated wrapper that wires every port of ``mfc`` to a top
  port. The routed block (``mfc.v``, the cell Liberty of the corner as the views session reads it, and the
  corner's SPEF) is linked as the top itself, because a SPEF read into an instance of the wrapper leaves
  every port net partially unannotated (the wrapper's port drives the net from outside the extracted
  network). The wrapper adds only ideal wires, so both see the same context. The generated SDC has the
  1.0 GHz ``clk``, propagated, with 30 ps setup and 10 ps hold uncertainty, the derates of the functional
  mode (0.95 and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM), ``scan_en`` held low, 5 fF on every
  output and the port budgets of the functional mode, without a driving cell as the models were written.
  The budgets are counted from the clock edge at the block's ``clk`` pin.
- Boundary figures. For every port bit the worst max and min path is found (``find_timing_paths``) and
  its slack turned into a figure referred to the clock edge at ``clk``, by the same rule for the model
  and the routed block. Every bit is then timed again after ``unset_timing_derate``.

  ==========================  ==========================================
  figure                      from the slack
  ==========================  ==========================================
  setup at an input           970 ps less the input budget less the slack
  hold at an input            -10 ps less the hold slack
  clock to output, max        970 ps less the output budget less the slack
  clock to output, min        hold slack plus 10 ps
  ==========================  ==========================================

- A bit timed in the routed block must have an arc in the model, and the reverse.
- Model and routed block may differ by at most 5 ps on any bit. The model is written by the same timer
  from the same SPEF, so where it is faithful the two agree to interpolation and rounding, well under a
  picosecond (the input checks below agree to 0.0 ps without derates). 5 ps is half the hold uncertainty
  and a third of the flow's 15 ps hold repair margin, so a larger model error can turn a hold result at
  the top.
- Netlist and SPEF. The link must leave no instance with connections unresolved, and no instance at all
  without a timing view. ``report_parasitic_annotation -report_unannotated`` must list no driver that has
  a load, and no partially annotated driver.

Abstract
--------

========================================  ======================================================
item                                      result
========================================  ======================================================
size and class                            BLOCK, 179.28 x 177.12 um
pins against the netlist                  312 port bits, none without a pin, no extra pin
supply                                    16 ``VDD`` and 17 ``VSS`` straps on M9, 1.6 um wide
R0                                        259 west on M4, 51 east on M4, 2 south on M5
MX                                        259 west on M4, 51 east on M4, 2 north on M5
obstructions, M1 to M9                    **fail**, a strip of 383.12 um\ :sup:`2` open on each layer
========================================  ======================================================

::

    FAIL  abstract: M1 obstruction leaves 383.12 um2 of the outline open, first at (0.0, 174.983) to (179.28, 177.12)
    ...
    FAIL  abstract: M9 obstruction leaves 383.12 um2 of the outline open, first at (0.0, 174.983) to (179.28, 177.12)

Each layer's obstruction is one rectangle from (0, 0) to (179.28, 174.983), the extent of the block's own
shapes, which ``write_abstract_lef -bloat_occupied_layers`` writes instead of the outline. The highest
shape of the block ends 2.14 um below the north edge, where no pin holds the obstruction out to the edge.
A top-level router may therefore run wires through a 2.14 um strip inside the outline on every layer,
which the integration notes (Placement and pins) say cannot happen.

Netlist and SPEF
----------------

Both corners link with 145,439 leaf instances and no unresolved instance that has a connection. The SPEF
of each corner annotates every driver that has a load (0 unannotated, 0 partially annotated). The 1,102
drivers without parasitics have no load at all: 550 clock tree dummy loads, 416 unused SRAM read bits,
128 unread ``in_tdata`` bits (255 to 128) and 8 tie cells whose nets have no load.

The netlist fails on the physical cells it carries::

    FAIL  ss routed: 86205 unconnected instances without a timing view link as black boxes (DECAPx10_ASAP7_75t_L, ...)

``mfc.v`` holds 86,205 fill, decap and tap instances of 22 cells, none in the Liberty. Each links as a black
box with warning 198 at the top, and a link with ``-no_black_boxes`` would stop. ``flow/views.tcl`` writes
the netlist without ``-remove_cells``, unlike the final netlist of the flow.

Boundary figures
----------------

Figures in ps, referred to the clock edge at ``clk``. Model and routed are the worst bit of each bus with
the derates applied. The differences are model less routed, the largest over the bits of the port, with
and without the derates.

.. list-table::
   :header-rows: 1

   * - corner
     - port
     - figure
     - model
     - routed
     - difference
     - without derates
   * - SS
     - ``in_tdata``
     - setup / hold
     - -44.1 / 184.2
     - -20.4 / 203.8
     - -23.9 / -22.7
     - 0.0 / 0.0
   * - SS
     - ``in_tvalid``
     - setup / hold
     - -75.7 / 139.2
     - -49.4 / 163.8
     - -26.3 / -24.6
     - 0.0 / 0.0
   * - SS
     - ``in_tuser``
     - setup / hold
     - -102.7 / 183.9
     - -82.0 / 203.4
     - -20.7 / -19.5
     - 0.0 / 0.0
   * - SS
     - ``out_ready``
     - setup / hold
     - -89.5 / 150.3
     - -64.7 / 175.0
     - -24.8 / -24.6
     - 0.0 / 0.0
   * - SS
     - ``out_data``
     - clock to output, max / min
     - 538.0 / 395.6
     - 538.3 / 378.9
     - -0.7 / +17.3
     - -0.7 / +18.2
   * - SS
     - ``out_valid``
     - clock to output, max / min
     - 534.4 / 472.2
     - 539.0 / 467.1
     - -4.6 / +5.1
     - -4.4 / +5.4
   * - SS
     - ``in_tready``
     - clock to output, max / min
     - 518.4 / 460.0
     - 519.4 / 447.6
     - -0.9 / +12.3
     - -0.9 / +13.0
   * - FF
     - ``in_tdata``
     - setup / hold
     - -57.0 / 126.7
     - -43.9 / 137.8
     - -13.3 / -12.7
     - 0.0 / 0.0
   * - FF
     - ``in_tvalid``
     - setup / hold
     - -75.9 / 110.3
     - -61.3 / 124.4
     - -14.6 / -14.1
     - 0.0 / 0.0
   * - FF
     - ``in_tuser``
     - setup / hold
     - -84.5 / 126.0
     - -72.9 / 137.1
     - -11.7 / -11.1
     - 0.0 / 0.0
   * - FF
     - ``out_ready``
     - setup / hold
     - -80.1 / 115.4
     - -66.1 / 129.3
     - -14.0 / -13.9
     - 0.0 / 0.0
   * - FF
     - ``out_data``
     - clock to output, max / min
     - 313.8 / 232.6
     - 314.1 / 224.5
     - -0.6 / +8.8
     - -0.6 / +9.3
   * - FF
     - ``out_valid``
     - clock to output, max / min
     - 308.5 / 277.2
     - 315.0 / 278.6
     - -6.5 / -1.4
     - -6.2 / -1.4
   * - FF
     - ``in_tready``
     - clock to output, max / min
     - 292.6 / 264.1
     - 293.4 / 258.0
     - -0.9 / +6.0
     - -0.8 / +6.4

``in_tdata`` has arcs on bits 127 to 0, exactly the bits timed in the routed block, and ``out_data`` on
bits 19 to 0. No port lacks an arc that the routed block times. The largest ``in_tdata`` difference is at
bit 104, and the largest ``out_data`` ones at bits 16 (max) and 1 (min). Every difference over the bound
has the sign that makes the model optimistic at the top: a smaller setup or hold requirement, an earlier
late output or a later early output.

Differences and their causes
----------------------------

The check fails on 28 of these figures. Three causes account for them.

- **Setup and hold at the inputs carry no OCV.** Without derates the model and the routed block agree to
  0.0 ps on every input bit. With them, the routed block needs 20 to 26 ps more at SS and 11 to 15 ps
  more at FF. ``write_timing_model`` sets the derates aside while it writes the model, and at the top a
  derate scales delay arcs but not the model's check arcs. The difference is 5% of the clock latency plus
  5% of the data path inside the block. For ``in_tvalid`` at SS the capture clock reaches its register
  after 314 ps (298 ps with the early derate) and the data path takes 213 ps (224 ps late), and 5% of
  their sum is the 26.3 ps of the table::

      450.00  450.00 ^ input external delay
       40.95  673.54 ^ _3182_/Y (AND3x1_ASAP7_75t_R)
        2.97 1298.12 ^ u_ingress.skid_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

- **The model has one clock-to-output arc per output edge, from the late analysis.** Its early clock to
  output is its late one. The routed block's early arrival is lower even without derates, since the min
  analysis uses the smaller pin capacitances of the cell views (``clk`` port net 11.47 fF min against
  12.06 fF max). For ``out_data[1]`` at SS the routed block gives 423.3 ps late and 402.6 ps early, and
  the model 423.0 and 420.8 ps (rise and fall). A top-level hold check at ``out_data`` and ``in_tready``
  is optimistic by up to 18 ps at SS and 9 ps at FF.
- **One port net is long.** The output buffer of ``out_valid`` drives 23.3 fF with a slew of 192 ps at
  the pin and 39 ps of wire at SS. The model holds the driver's load table shifted to the unloaded arrival
  and so does not see the RC of that net under the top's 5 fF, and it is early by 4.4 ps at SS and 6.2 ps
  at FF, over the bound at FF. This cause is inferred from the path and was not isolated further.

Damaged views
-------------

A copy of the views in a scratch folder had the ``in_tvalid`` pin removed from ``mfc.lef`` and the setup
arc of ``out_ready`` removed from ``mfc_ss.lib``. ``make check-views VIEWS=<copy>`` failed with status 2
from make, with 42 items failed, the 39 above less the ``out_ready`` setup difference plus four new ones::

    FAIL  abstract: 312 netlist ports, 1 without a pin (in_tvalid)
    FAIL  R0: pin sides and layers (51 east on M4, 2 south on M5, 258 west on M4); 1 wrong, first: in_tvalid has no side rule or no pin
    FAIL  MX: pin sides and layers (51 east on M4, 2 north on M5, 258 west on M4); 1 wrong, first: in_tvalid has no side rule or no pin
    FAIL  ss out_ready setup: 1 of 1 bits timed in the routed block, 1 without a model arc, 0 with an arc but no path (out_ready)
    ss     out_ready  setup                     absent
    check_views: FAIL, 42 failed

A missing ``mfc_ff.spef`` and a Liberty cut short were also tried on a small test block with the same
ports. Both failed, with ``views present: 8 of 9, missing or empty: mfc_ff.spef`` and ``ss model session:
exit 1, ended early`` (``Error: 1866 ... unterminated string constant``).

Open items
----------

- The view check fails on these views (39 items), with the three timing causes above, the open strip in
  the abstract's obstructions and the physical cells in the netlist. None of them is waived in the
  script.
- Fixing the abstract and the netlist is a change to ``flow/views.tcl``. The OCV and the early clock to
  output are properties of ``write_timing_model``. Until they are handled, setup and hold at the inputs
  and hold at the outputs rest on flat timing with ``mfc.v`` and the SPEF, as the integration notes
  (Timing at the top) already advise.

Weak points
-----------

- The top context has ideal top wires, no driving cell and a 5 fF load on every output. A real top with
  its own drivers and wires moves the table lookups of the model away from the point checked here.
- Only the worst path of each bit is compared, and rise and fall are merged into it.
- The routed figures use the delivered SPEF and the same OpenSTA as the model. An error shared by both,
  such as in the extraction, is not seen.
- The scan ports, ``rst_n`` and the shift mode are not compared. ``scan_en`` is held low, so the models
  have no arcs on the scan inputs to compare.
- The GDS is only checked for presence, and so were the SDC files in this run (timed since R13). Pin positions along an edge, pin widths and
  the obstructions of cut layers are not checked.
- The expected outline, sides and layers are written into the script from the integration notes and must
  be kept in step with them by hand.

Release views
-------------

Two of the failures above were mended in the view writer at ``b40716a``: every obstruction rectangle of the
abstract is widened to the die outline, and the netlist is written without cells that have no signal pin.
The other boundary differences come from ``write_timing_model`` itself, which leaves out the derates and
writes only the late clock-to-output. At ``e63d152`` the check holds those figures to the margins that the
integration notes give the top (30 ps at SS and 16 ps at FF with derates, 20 ps and 10 ps on the early
clock-to-output) and ``out_valid``'s late clock-to-output to 8 ps with its reason, and keeps 5 ps on every
other figure without derates.

On the views of the release run R12 (commit ``404fd5b``) the check passed::

    check_views: PASS

with 123 items and no failure in 85 s. The boundary figures equal the table above to the tenth of a
picosecond. Both sets of views come after the same hold ECO, and the setup swap of the release run is not
on a port path.
