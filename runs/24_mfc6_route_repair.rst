mfc6: route check and repair after each hold ECO pass
=====================================================

R24 is a trial of the route repair of commit ``19cfe4a`` on the database of R23's first hold ECO pass
(``6_2_hold_pass1.odb``, commit ``296281f``), the pass that left the pair which failed sign-off's
``routing`` check in R23. It ran the repair loop of ``flow/eco_hold_passes.sh`` on a copy of that database
with its list of 674 changed nets, on ten threads pinned to ten cores, nothing else running.

Cause
-----

The hold ECO of ``mfc6`` routes only the nets that it changed and holds every other routed net as special
wiring (``flow/eco_route.tcl``). The router reads those shapes as fixed and applies no end-of-line rule to
their ends, so a changed net may end on the same track within the end-of-line zone of a held wire's end,
and the router reports the route clean. In R23 ``hold_eco_net_12`` ended on M4 at x = 113.461 um, 50 nm
from the end of a via stack of ``net5218`` (M4 shapes up to x = 113.411 um, track y = 170.688 to 170.712
um), within its ``EOLKEEPOUT`` of 48 nm forward and its end-of-line spacing. The route of that pass read 0
violations; sign-off's ``routing`` check read 4 markers.

The first repair (R23's record) ran the router's checker and then the route of the changed nets in the
same session. That route took 30 GB and stalled at 168 violations. Run again with the same nets and the
keep-out below, but in a session of its own, the route of the three nets took 9 seconds with a peak of
4.4 GB and ended with 0 violations. So the stall came from routing in the session of a check, whose loaded
design has every net routable, and not from the blockage.

Repair
------

After each pass, ``flow/eco_route_repair.tcl`` runs in its own session: ``drt::check_drc`` over the die,
and a list of the changed nets that share a marker with another net. For each other net that is held, the
list carries a keep-out: the box over that net's own shapes on the marker's layer within 0.1 um of the
marker, joined with the marker. A second session routes the listed nets again, with each keep-out added to
the held net's special copy for that route only; the held net's wiring is not changed. A new check
follows, up to three routes; markers left after the third stop the stage. A report that is missing or has
a marker line that does not parse stops it too (``FLW-0198``, ``FLW-0199``).

The tool's lines
----------------

::

    [INFO FLW-0253] Route check: 727 markers over the die, 5 between a changed net and another net.
    [INFO FLW-0251] Lef58SpacingEndOfLine on M4 at (113.4370, 170.6880) - (113.4610, 170.7120): hold_eco_net_12, net5218.
    [INFO FLW-0251] Lef58EolKeepOut on M4 at (113.4370, 170.6880) - (113.4610, 170.7120): hold_eco_net_12, net5218.
    [INFO FLW-0251] Lef58EolKeepOut on M4 at (113.4370, 170.6880) - (113.4610, 170.6880): hold_eco_net_12, net5218.
    [INFO FLW-0251] Lef58EolKeepOut on M4 at (113.4370, 170.7120) - (113.4610, 170.7120): hold_eco_net_12, net5218.
    [INFO FLW-0251] Corner Spacing on M2 at (173.8670, 147.6180) - (173.8750, 147.6360): gen_lane\[2\].u_lane/_00614_, hold_eco_net_45.
    [INFO FLW-0255] Keep-out of net5218 on M4: (113353, 170688) - (113461, 170712).
    [INFO FLW-0250] Route check of 6_2_hold_pass1: 5 markers between a changed net and another net, 3 changed nets to route again.
    [INFO FLW-0240] 3 changed nets to route, 80061 nets held.
    [INFO FLW-0241] Detailed route of the changed nets: 0 violations, 0 nets without wires.
    [INFO FLW-0253] Route check: 722 markers over the die, 0 between a changed net and another net.
    eco_wire_diff PASS: 674 changed nets, 0 of them without a wire; 79800 other nets, 0 with another wire, 0 missing

The first check is the check seen to fail on a bad input: it finds the pair that sign-off failed. The M2
corner-spacing pair is one that sign-off does not report; both its nets are changed nets and were routed
again. The other 722 markers over the die name one net each or no changed net. They are the checker's own
reading of the route and are not judged here; sign-off's ``routing`` check is the judge.

Cost
----

Check 3 min 40 s, route 50 s, second check 3 min 34 s: 8 min 7 s in all, with a peak of 39.0 GB in the
checks (``/usr/bin/time -v``). Each pass of the hold ECO now adds at least one check. The route of the
changed nets in a later pass sees the repaired wires as held wiring.

Not run here
------------

Timing after the repair and sign-off on the repaired database were not run in this trial. They belong to
the release run, which builds the whole flow with this step from a fresh clone.
