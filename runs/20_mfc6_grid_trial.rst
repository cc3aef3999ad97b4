Grid trial of mfc6: M7 straps at half the pitch
===============================================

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
floorplan on eight threads, with synthesis reused. The grid change is not committed, so ``mfc6`` builds on
the release 1.0 grid until it is.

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
longer on two threads fewer, but it ended clean. Not measured yet: the sign-off command's drop and a
sign-off run of this grid, since the hold ECO's route was still running when this record was written.
