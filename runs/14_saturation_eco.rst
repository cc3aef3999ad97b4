Saturation flag ECO
===================

Release 1.1 adds bit 20 of ``out_data``, the saturation flag, as an ECO on the routed release 1.0
database. ``make eco`` synthesises the patched copy of the RTL, copies the new register's cone from that
netlist into a copy of the 1.0 final database (``scripts/eco_cone.py``, ``flow/eco_saturation.tcl``),
places it in place of fillers with every start cell locked, routes only the nets whose pins changed, checks
the new hold connections on the extraction (``flow/eco_hold_check.tcl``) and writes the GDS. These runs
were made on the 1.0 database of the clean rebuild of ``c6c22ee``, which equals release 1.0.

The change
----------

The synthesis of the patched RTL gives the flag's register (``u_egress.result_saturated$_DFF_P_``), eight
cells of compare logic from the argmin's stage-30 registers, and an inverter and a buffer to
``out_data[20]``. In the routed block the register is an SDFHx1 LVT like the other result registers, on
the leaf net of the egress result clock gate, and joins chain 6, of 871 flip-flops, between
``u_egress.result_index[0]`` and ``u_argmin.score_s30[13]``. The buffer takes the place of the tie cell
that drove ``out_data[20]``, by its pin. On placement parasitics the new scan input estimated 16.2 ps of
hold at FF, under the 15 ps target plus a 10 ps margin for routing, so it got two BUFx2 RVT::

    [INFO FLW-0213] Scan: after u_egress.result_index\[0\]$_DFF_P_, before u_argmin.score_s30\[13\]$_SDFF_PN1_, chain of 871.
    [INFO FLW-0226] 2 hold buffers at u_egress.result_saturated$_DFF_P_/SI (estimated 16.2 ps).
    [INFO FLW-0215] 13 cells added, 1 removed, 35 nets changed.

The 35 changed nets are the twelve new ones (ten of the cone and the register, two of the hold buffers),
the 19 that the cone reads (18 register outputs and one named score bit), the clock leaf net, the scan
enable net, the scan net from ``u_egress.result_index[0]`` and ``out_data[20]``.

Why routing the changed nets stopped in the hold ECO
----------------------------------------------------

The 1.0 hold ECO destroyed the wires of its changed nets, kept the guides of those nets only and ran the
detailed router, which stopped in its third pass::

    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_control/front_epsilon\[0\]\[53\]$_DFF_P_/SI does not have access point

The cause was read from that log, from the database and from the router's source. When the router starts
from a database with wires, every net with wires inside a worker's box joins that worker, with guides or
without. It is not ripped up in the first passes, but its pins are found from the ends of its wires, and
each such pin needs an access point inside the box. The SI pin of an SDFHx1 has a bar on M2. The untouched
net ``net6011`` was routed in 1.0 to end on that bar with two M2 segments split at x = 53.010 um, which is
the left edge of gcell 93 (a step of 0.570 um), and every access point of the pin lies left of that edge
(52.929, 52.965 and 53.001 um). The third pass cuts the block into boxes of 7 gcells shifted by 5, so one box
starts at gcell 93. It ran because it held one of the violations left after the second pass, found the wire
end on the bar inside the box and no access point there, and stopped. A route from scratch never meets
this, because it ends every wire on an access point, which is why destroying every wire finished. It also
explains the cost of routing the changed nets that way: every net of the block joins every worker, so a
pass took 8 to 10 minutes. The 40-minute failing route was not run again to reproduce the stop itself.

The stage's routing
-------------------

``flow/eco_route.tcl`` holds every other net. Its wiring is copied to special wires (shape type STRIPE),
the net is made special, its guides are cleared and its own wire is detached, so that the router reads it
as fixed shapes and never builds it into a worker. A global route of the whole block gives the changed nets
their guides, since the incremental global route gave a database read from disk none. Every stored access
point is cleared, since with them left the router crashed when it wrote its own (signal 11 in
``dbITerm::setAccessPoint``). After the route the special wires are removed and each held net gets its own
wire back. ``scripts/eco_wire_diff.py`` then compares the raw wire encoding of every net, so that any
changed point, extension, layer or via shows.

.. list-table::
   :header-rows: 1

   * - attempt
     - routing
     - result
   * - 1
     - as the 1.0 hold ECO: changed nets' wires destroyed, incremental global route, other nets' guides
       cleared
     - 174 violations after the first pass (10 min), 138 in the second, then ended by the kernel's
       memory limit at 21 GB beside another 33 GB session; not concluded
   * - 2
     - other nets held as special wiring, as above
     - 19, 5, 5 and 0 violations in four passes, 3 minutes; 0 of 60,463 other nets with another wire;
       sign-off then found one short (below)
   * - 3
     - as 2, with the flip-flop placed on a site clear of M2 wires
     - 0 violations in 3 minutes, 0 of 60,463 other nets with another wire, sign-off clean

The wire check was seen to fail: given the list without the clock leaf net, it printed ``eco_wire_diff
FAIL: 34 changed nets ... 1 with another wire`` and named ``clknet_1_1__leaf_u_egress.result_clk``.

A short that the router did not report
--------------------------------------

Sign-off of attempt 2 failed ``routing`` and ``lvs`` on one short::

    fail shorts: 1 shorts: _0020_ to net2848 on M2 at 170.073 105.345 um

``net2848`` is the scan enable net that the new flip-flop joined. The flip-flop had been legalised onto a
site that was filler before, and an M2 wire of ``_0020_`` from the first route ran over it, across the bar
of its SE pin. Neither shape was the router's to move, so it reported nothing, and it even reached the pin
through that wire. Of the new cells only the SDFH has pin shapes on M2. The stage now places such a cell
itself, on the nearest free site whose M2 shapes keep 36 nm from every wire (``eco_place_clear`` in
``flow/eco_util.tcl``), and locks it before the other new cells are legalised::

    [INFO FLW-0229] u_egress.result_saturated$_DFF_P_ placed at (169.128, 105.570) um MX, 0.6 um from its target, clear of 8716 M2 wires.

Hold
----

On the extraction of the ECO's database (``6_2_eco_hold.txt``)::

    u_egress.result_saturated$_DFF_P_/D hold at FF 23.9 ps pass
    u_egress.result_saturated$_DFF_P_/SI hold at FF 42.2 ps pass
    u_argmin.score_s30\[13\]$_SDFF_PN1_/SI hold at FF 25.7 ps pass
    block setup at SS 59.5 ps, hold at FF 12.6 ps

No other net was routed again, so the block's setup and hold stay as they were and no setup recovery is
needed.
