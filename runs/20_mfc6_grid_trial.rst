Grid of mfc6: M7 straps at half the pitch
=========================================

R18 dropped 1.23% (8.61 mV) on the grid of release 1.0, 0.01 points over the 1.22% that the derivative's
grid should keep (finding D3). The worst VDD point lies in the logic of lane 5, at (58.5, 73.7) um, on
the M1 rails, and the worst VSS point at (86.7, 83.2) um, so the drop is the grid's and not a macro's.

A rough sum along the path from an M9 strap to a rail, with the sign-off command's sheet resistances and
the mean current of the logic (about 2.6 uA per um2), puts the largest share on the M6 straps. They collect
a 10.8 um wide strip each and are fed by M7 straps only every 21.6 um, which gives about 2 mV along M6,
against under 1 mV on each of M5, V5 and M7 and about 0.5 mV on the rails and their via stacks. Halving the
M7 pitch cuts the M6 part to about a quarter. M7 carries 0.3% of the signal routing (R17), so the tracks
are free.

R20 is that change alone, on a scratch copy of the derivative's sources of commit ``825e0ff``: in
``flow/pdn.tcl`` the M7 stripe's ``-pitch 21.6`` became ``-pitch 10.8``, and the flow ran from the
floorplan to GDS on eight threads, with synthesis reused, and then ``make design-signoff
SIGNOFF_FLAGS=--record`` and every own check in that copy. The committed form sets the pitch from
``MFC_M7_PITCH``, 10.8 in ``mfc6/config.mk`` and 21.6 when unset. We checked that it writes the same grid:
the floorplan database after the grid step (``2_4_floorplan_pdn.odb``) is byte-identical to the trial's for
``mfc6`` and to that of R15 for ``mfc`` (MD5 ``0ed0030b``), so release 1.0 keeps its grid.

The flow's own static analysis at the end of routing (the final report's ``analyze_power_grid``, with the
flow's own activity and sources, so not the sign-off figure), before and after::

    R18  VDD worstcase IR drop: 6.88e-02 V, average 1.75e-02 V;  VSS worstcase 6.06e-02 V, average 1.43e-02 V
    R20  VDD worstcase IR drop: 5.17e-02 V, average 1.00e-02 V;  VSS worstcase 4.81e-02 V, average 8.31e-03 V

The same analysis read 71.8 mV on ``mfc`` in R15, where the sign-off command gave 1.22%, so it ranks
grids but does not give the sign-off figure. The worst drop fell by a quarter and the mean by 40 to 43%.

.. list-table::
   :header-rows: 1

   * - figure
     - R18 (M7 at 21.6 um)
     - R20 (M7 at 10.8 um)
   * - hold buffers of the clock tree stage, of global route
     - 7,595, 219
     - 7,569, 170
   * - slack at global route (flow)
     - +12.8 ps
     - +12.9 ps
   * - detailed route, violations after the first pass, wire length
     - 35.6 min on 10 threads, 8,317, 337,414 um
     - 51.8 min on 8 threads, 15,957, 336,363 um
   * - hold ECO: endpoints under 15 ps at FF, worst before
     - 372, -0.1 ps
     - 336, +7.6 ps

The denser straps nearly doubled the router's violations after its first pass, and its run took 45%
longer on two threads fewer, but it ended clean. The hold ECO's route took 34.0 minutes (27.2 GB).

The sign-off run of this grid::

    VDD  Worstcase IR drop: 6.00e-03 V   Percentage drop  : 0.86 %
    VSS  Worstcase IR drop: 5.96e-03 V   Percentage drop  : 0.85 %
    SIGNOFF PASS mfc6: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - R18 (M7 at 21.6 um)
     - R20 (M7 at 10.8 um)
   * - static IR drop, VDD / VSS
     - 1.23% (8.61 mV) / 1.16%
     - 0.86% (6.00 mV) / 0.85%
   * - power on the workload
     - 83.5 mW
     - 83.5 mW
   * - setup at SS / TT / FF (func)
     - +61.9 / +294.6 / +345.6 ps
     - +50.3 / +294.5 / +351.8 ps
   * - hold at FF / TT / SS
     - +6.5 / +22.8 / +33.7 ps
     - +8.9 / +20.6 / +31.4 ps
   * - ``signoff``'s clock skew, clock slew, port skew
     - 70.5, 49.6, 37.5 ps
     - 64.3, 51.4, 33.4 ps
   * - cells after routing, cell area
     - 79,518, 10,997.6 um\ :sup:`2`
     - 79,401, 10,986.9 um\ :sup:`2`
   * - wire length, vias
     - 337,952 um, 692,199
     - 336,782 um, 691,072

The drop fell by 30%, to well under the 1.22% that finding D3 asks, so the top keeps its share of 1.78%
with 0.36 points to spare. Setup at SS lost 11.6 ps, which the setup recovery after the hold ECO partly
won back (+44.6 to +50.3 ps, 3 cells swapped), and hold at FF gained 2.4 ps. The grid is adopted for
``mfc6``: ``mfc6/config.mk`` sets ``MFC_M7_PITCH`` to 10.8, and the figures of the README come from this
run. Its own checks all pass: the four-state reset on the RTL, the synthesized and the final netlist, the
scan shift through the eight chains (1,179 or 1,180 flip-flops), the timing targets (skew 64.3 ps at SS and
48.5 ps at FF, SLVT 17.2%, 7,754 hold buffers at 5.14% of cell area, the group of 1,240 endpoints at
+122.3 / +478.9 ps setup and +64.7 / +23.2 ps hold at SS / FF), the placement check and the view check
(201 items).
