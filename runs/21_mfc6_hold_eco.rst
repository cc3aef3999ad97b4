Hold ECO of mfc6: only the changed nets routed
==============================================

In R20 the hold ECO of ``mfc6`` found 336 endpoints under its 15 ps target at FF and gave each a buffer,
and its stage then routed every signal wire again from the guides. The sign-off run read +8.9 ps of hold
at FF afterwards, against +12.6 ps in ``mfc``, and the route took 34.0 minutes at 27.2 GB. R21 is a set of
trials of the ECO on R20's own database before the ECO (``6_1_clock_vt.odb`` and its extraction), in a
scratch copy of the derivative's sources with the new scripts. The flow before the ECO was not run again.

Two causes
----------

Routing every wire again moves the delay of every path by a few picoseconds either way. The flow's own
timing after R20's ECO read +11.3 ps at FF, so the reroute alone took 3.7 ps from the 15 ps target.

The flow's timing and the sign-off's also disagreed by 2.4 ps. R20's worst sign-off path runs from
``out_ready`` to ``u_control/ready_copy[3]``, and its input budget is set with ``at_mean_arrival``, which
names a register whose clock arrival is nearest the mean. The ECO read the constraints before the
parasitics, so it measured the arrivals on unloaded wires, while the sign-off session at FF, which reads
the parasitics first, chose another register::

    ECO session      gen_lane[2].u_lane/leaving_cost[0][10]$_DFFE_PP_/CLK   arrival 182.4 ps at FF
    sign-off, FF     gen_lane[5].u_lane/column_product_sum_s4[3]$_DFF_P_/CLK  arrival 175.1 ps at FF
    R20, same path   flow +16.2 ps, sign-off +8.9 ps

So the ECO took every port path to be 7.3 ps safer than sign-off does, and left it alone.

Fix
---

Two settings of ``mfc6/config.mk`` select the new behaviour, and release 1.0 runs the ECO as before.

- ``MFC_ECO_PARASITICS_FIRST = 1`` reads the extraction before the constraints in the hold and setup ECO
  sessions, so that ``at_mean_arrival`` measures the arrivals on the extracted wires, as sign-off does.
- ``MFC_HOLD_ROUTE = changed`` routes only the nets that the ECO changed, with every other net held as fixed
  wiring, as ``flow/eco_route.tcl`` does for the 1.1 ECO. ``flow/eco_hold_passes.sh`` runs the ECO up to
  three times, each pass on the extraction of the one before, and ``scripts/eco_wire_diff.py`` fails the
  stage if any net outside a pass's list of changed nets has a wire other than before it.

The first trial routed the changed nets with the buffers where legalization put them. The router stalled
at 27 violations after the fourth pass, every one of them between a buffer's net and a held M2 wire
(23 shorts, 3 end-of-line keep-outs, 1 spacing), while its memory grew to 37 GB, and it was stopped. A
held wire over a buffer's M1 pin leaves it no access. ``flow/eco_hold_sites.tcl`` now moves each buffer
whose signal pins lie under a held M2 shape (with 18 nm clearance) to the nearest free site that is clear.

The second trial then routed clean, but the fillers overlapped 289 cells, since the placer keeps the sites
of its last run and filled the buffers' old ones. A second legalization with every other cell locked
makes it read the new sites, and the stage fails if a buffer moves in it.

Results
-------

Third trial, first pass, ten threads::

    [INFO FLW-0190] Before the ECO: setup 50.3 ps at SS, hold 7.5 ps at FF, 339 endpoints under 15.0 ps.
    [INFO FLW-0191] 339 buffers inserted at 339 endpoints, 0 endpoints left as they are.
    [INFO FLW-0194] 298 of 339 hold buffers moved clear of held M2 wires, by 5.94 um at most.
    [INFO FLW-0240] 674 changed nets to route, 79390 nets held.
    [INFO DRT-0267] cpu time = 00:52:00, elapsed time = 00:05:55, memory = 20432.52 (MB), peak = 21879.10 (MB)
    [INFO FLW-0241] Detailed route of the changed nets: 0 violations, 0 nets without wires.
    eco_wire_diff PASS: 674 changed nets, 0 of them without a wire; 79800 other nets, 0 with another wire, 0 missing

The setup stage after it read hold +12.4 ps at FF. The eight endpoints under 15 ps were all untouched
endpoints on nets whose other loads had been buffered and whose wires had been routed again, for example
``u_sp_lo_even/u_ram/wd_in[198]`` at +16.1 ps before the ECO and +12.4 ps after. The second pass buffers
such endpoints::

    [INFO FLW-0190] Before the ECO: setup 49.0 ps at SS, hold 12.4 ps at FF, 8 endpoints under 15.0 ps.
    [INFO FLW-0194] 6 of 8 hold buffers moved clear of held M2 wires, by 2.65 um at most.
    [INFO FLW-0240] 16 changed nets to route, 80056 nets held.
    [INFO DRT-0267] cpu time = 00:05:11, elapsed time = 00:00:40, memory = 6170.25 (MB), peak = 7597.59 (MB)
    eco_wire_diff PASS: 16 changed nets, 0 of them without a wire; 80466 other nets, 0 with another wire, 0 missing
    eco_wire_diff PASS: 685 changed nets, 0 of them without a wire; 79797 other nets, 0 with another wire, 0 missing
    [INFO FLW-0203] After the swaps: setup 51.4 ps at SS, hold 13.7 ps at FF, 1 cells swapped.

The last check line compares R20's database before the ECO with the result of both passes.

========================================  ==================  ===============================
flow figure (FF hold, SS setup)           R20                 R21, two passes
========================================  ==================  ===============================
hold at FF after the setup swaps          +11.3 ps            +13.7 ps
setup at SS after the setup swaps         +50.3 ps            +51.4 ps
buffers inserted                          336                 347
nets with another wire                    every signal net    685
ECO wall time, ten threads                34.0 min route      9.1 min and 2.5 min, all steps
peak memory                               27.2 GB             22.4 GB
========================================  ==================  ===============================

The R20 figures above are the flow's own, with the register chosen on unloaded wires, and those of R21
are timed with the register that sign-off uses. The trial wrote no GDS and ran no sign-off. The committed
flow runs a third pass when the second leaves endpoints under the target, and its figures come from the
full build of the committed sources.
