Hand-off view SDC
=================

The view SDC files of release 1.0 were copies of ``constraints/``. Each sourced the procedure file of the
installed sign-off command, which the top level does not have, and the functional file tested two
environment switches of the flow (``MFC_SCAN_ENABLE_FREE``, ``MFC_VIEW``). A top-level session reading them
stops at the first line or takes a branch that nobody chose. Budgets written as numbers instead would need a
file for each mode and corner, since a port delay takes no corner and the mean clock arrival is 310.8 ps at
SS against 183.5 ps at FF.

Fix
---

``make views`` now writes ``mfc_func.sdc`` and ``mfc_shift.sdc`` with ``flow/view_sdc.tcl``, one OpenROAD
session for each mode with the SS and FF libraries and the views' SPEF loaded together. The session reads
the mode's constraints as sign-off does, with no switch set, calls ``at_mean_arrival clk`` and prints what it
returns. It then writes the constraints again with these changes:

- the ``source`` line is left out, and so is the driving cell, which the top supplies;
- a switch block is replaced by the branch taken with no switch set, so the functional file keeps
  ``set_case_analysis 0`` on ``scan_en``;
- the budgets name the returned pin (``-clock clk -reference_pin $reference``);
- the clock is set propagated, since the reference arrival needs the routed tree.

The generator stops if the result still sources a file, reads the environment, names ``/opt/`` or calls the
procedure. The database and the GDS of the ``views`` rule are now ``VIEW_DB`` and ``VIEW_GDS``, which default
to the final database and GDS. From the 1.0 database, with ``make views VIEWS=build/views-sdc
FLOW_THREADS=3`` (5.6 minutes)::

    view_sdc_func.log:  at_mean_arrival clk: -clock clk -reference_pin {gen_lane[2].u_lane/a_s24[0]$_DFF_P_/CLK}
    view_sdc_func.log:  mean_clock_arrival clk: ss 310.8 ff 183.5
    view_sdc_shift.log: at_mean_arrival clk: -clock clk -reference_pin {u_ingress.beat_valid_s1$_SDFFE_PP0N_/CLK}
    view_sdc_shift.log: mean_clock_arrival clk: ss 349.2 ff 203.7

The abstract, netlist and both Liberty models are byte-identical to those in ``build/views``, since
``flow/views.tcl`` did not change. The two SPEF files differ from them in the ``*DATE`` line only. The SS
and FF files also differ from each other only in that line, because both come from the kit's one set of
extraction rules.

Check
-----

``make check-views`` now also times each mode at SS and FF twice on ``mfc.v`` with the views' SPEF:

- The view SDC is read in plain OpenSTA. Every ``source`` call stops the session, every environment
  variable is removed before ``read_sdc``, and the working folder is the views folder. The top's driving cell
  from the integration notes is added after the SDC. The SDC text must not source a file, name the
  environment, name ``/opt/``, call the sign-off procedure or set a driving cell.
- The constraints are read in OpenROAD, as sign-off reads them, with the SPEF first, so that
  ``at_mean_arrival`` picks its register on the routed tree at that one corner.
- The view SDC must reference one pin on every port delay. That pin's midpoint between early and late
  arrival must be within 1 ps of ``mean_clock_arrival``. The worst and total setup and hold slack, and every
  port's setup and hold slack and late and early arrival, must agree within 1 ps.

Result on ``build/views-sdc``, with ``make check-views VIEWS=build/views-sdc VIEW_CHECK_JOBS=3``: PASS, 201
items, in 5.1 and 3.7 minutes on two runs. The differences are view SDC less constraints, the largest over the 312 ports:

======  ======  =========  ==========  =========  =========  ===========  ==========
mode    corner  mean (ps)  pin (ps)    setup WNS  hold WNS   port slack   port arrival
======  ======  =========  ==========  =========  =========  ===========  ==========
func    SS      310.78     310.86      59.5       30.6       -0.08        +0.08
func    FF      183.47     183.41      349.9      12.6       -0.32        -0.32
shift   SS      349.20     349.27      5667.8     43.9       -0.05        +0.05
shift   FF      203.69     203.55      5821.5     16.3       0.00         0.00
======  ======  =========  ==========  =========  =========  ===========  ==========

In each session, the constraints picked the register nearest the mean at that corner alone. For func this
was ``column_product_s5[5]`` of lane 2 at SS and a quotient register of the reciprocal at FF. For shift it
was ``u_ingress.in_tready`` at SS and ``u_ingress.beat_valid_s1`` at FF. The functional worst setup slack at
FF moves by 0.20 ps and the shift one at SS by 0.05 ps, both on port paths. The worst hold slacks and
the total slacks are equal.

================================  =============================  ==============================
check-views                       views of release 1.0           views written by this revision
================================  =============================  ==============================
result                            FAIL, 14 items                 PASS, 201 items
SDC text                          6 (func) and 4 (shift) lines   none
view SDC sessions                 4 of 4 stopped at ``source``   4 of 4 complete
================================  =============================  ==============================

Failure on a bad SDC
--------------------

A scratch folder held links to the new views, with one line ``source mfc_procedures.tcl`` added to the
functional SDC, a file that is not there::

    make check-views VIEWS=<scratch folder> VIEW_CHECK_JOBS=3

    FAIL  func view SDC: 1 lines that need more than the views (line 2 sources a file: source mfc_procedures.tcl)
    FAIL  ss func sdc session: exit 1, ended early (/tmp/check_views_89fg3umi/sdc_func_ss.log)
          FAIL the view SDC sources mfc_procedures.tcl
    FAIL  ss func sdc: 1 link, read or session errors
    FAIL  ff func sdc session: exit 1, ended early (/tmp/check_views_89fg3umi/sdc_func_ff.log)
          FAIL the view SDC sources mfc_procedures.tcl
    FAIL  ff func sdc: 1 link, read or session errors
    FAIL  func ss: complete sessions of the constraints and the view SDC both needed to compare them
    FAIL  func ff: complete sessions of the constraints and the view SDC both needed to compare them
    check_views: FAIL, 7 failed
    make: *** [scripts/checks.mk:59: check-views] Error 1

The shift mode of the same folder passed. On the views of release 1.0 the sessions stopped in the same way
at ``source /opt/signoff/sdc.tcl``.

Shift mode clocking
-------------------

A first version of the check read the constraints in plain OpenSTA. The functional mean was the same there
(310.80 against 310.78 ps), but the shift mean at SS was 339.6 ps against 349.2 ps in OpenROAD. With
``scan_en`` held at 1, OpenSTA disables the ``CLK`` to ``GCLK`` arc of all 15 ``ICGx1`` clock gates
(``report_disabled_edges``: ``CLK GCLK constant SE=1``). In the cell's Liberty that rising arc has no
condition, beside falling arcs under ``(ENA) + (!ENA * SE)``, which the constant makes true. In shift mode only nine flip-flops and the six SRAM clock pins see a
rising clock edge. The other 6,962 register clock pins see only the falling edge. The procedure leaves the
SRAMs out of the mean only in OpenROAD, where it finds them in the database, so nine registers set the mean
in OpenROAD and fifteen in OpenSTA. The check therefore reads the constraints in OpenROAD.

The same effect leaves the scan inputs behind clock gates without a path in shift mode (``report_checks -to
gen_lane[0].u_lane/a_s21[1]$_DFF_P_/SI -path_delay min``: ``No paths found``). In functional mode the
same pin is timed. Whether sign-off's shift mode misses these checks was not examined here.

Open items
----------

- The view SDC was read only by OpenSTA 3.1.0. Register names such as ``a_s24[0]$_DFF_P_`` are given in
  braces, and other readers may need them escaped.
- The view session reads the kit's Liberty through ``flow/libraries.tcl`` before ``source`` is stopped.
  Only the SDC itself is held to the views.
- The timing models are still written from ``constraints/`` with ``MFC_VIEW`` set, unchanged from 1.0.
- The two-corner generator session prints ``STA-1111`` for XOR2 arcs of the FF RVT view that the SS view
  lacks. The clock tree has no XOR cell, so the pin choice does not depend on them.
- The release 1.1 database was not available, so only the 1.0 database was tested.
