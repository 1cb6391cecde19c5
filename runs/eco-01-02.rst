=====================================
eco-01 and eco-02: the functional ECO
=====================================

Both runs apply release 1.3's patch (``DROP_SUMMARY`` and ``ID`` revision 2) to top-30 as
``make`` rebuilds it (final DEF MD5 ``0fa5ba6b``, checked by ``make eco-base``), at four
threads. The logic is the same in both: 114 gates, no gate removed, 414 nets with changed pins.
Sign-off's equivalence check of the first session's netlist (``1_logic``) against the patched
synthesis passed before any layout work (24 s, scan_en held at 0). The new cells were
legalized within 1.2 um of the centre of their pins after 1,935 fill cells were taken out
around them, and the incremental global route ended without overflow in both runs.

eco-01: a repair on no parasitics
=================================

The repair inside the incremental route read the base's SPEF only, so the new nets had no
parasitics. It found one slew violation and six hold misses on the new read path (-4.6 ps at
FF), and added one buffer and six hold buffers. The repair step after detailed routing then
extracted without handing the result to the timer and timed on no parasitics at all::

    eco: extracted SS setup 171.6 ps, hold -34.4 ps
    eco: extracted FF setup 416.4 ps, hold -41.1 ps

That started the base's routed repair, whose own extraction found what the layout really had::

    [INFO RCX-0910] Routed: setup slack 75.830, total 0.000, hold slack 5.143, pins at or over limits 45.

Its first round mended the 45 pins (6 cells resized, 10 buffers) and also gave 26 tie cells of
the egress register files a copy each, nets that the patch never touched; its second round was
undone. The ECO came to 157 cells.

Fix: the repair step extracts for the timer (``-for_timing``) and runs the routed repair only
where a slack falls below the base's repair margins (10 ps setup, 5 ps hold) or a pin exceeds
its slew, capacitance or fanout limit. The repair inside the incremental route estimates the
new nets from their placement and reads the base's SPEF for every other net, so that it sees
the new nets' loads.

eco-02: the ECO of release 1.3
==============================

With the new nets estimated, the repair inside the incremental route found one long wire,
resized 12 of the new gates and added 9 buffers, and no hold miss. After detailed routing
(0 violations) the extracted design timed as the base does, with no pin over a limit, so no
routed repair ran::

    eco: extracted SS setup 77.0 ps, hold 26.1 ps
    eco: extracted FF setup 386.1 ps, hold 5.1 ps
    eco: 0 pins over their slew, capacitance or fanout limits
    eco: no routed repair needed

The whole layout ECO took under three minutes. Sign-off of the ECO's top on the project's
build passed every check but two that only a release run can pass: ``levels`` (this build's
partition GDS had no sign-off run of its own) and ``record`` (no row of the ECO's
configuration in ``runs/signoff.csv`` yet).

=====================  =======  =======
Figure                 eco-01   eco-02
=====================  =======  =======
cells added            157      123
tie-cell copies        26       0
hold buffers added     6        0
routed repair          yes      no
cells removed          0        0
start cells moved      0        0
=====================  =======  =======

Not run on eco-01: sign-off, the own checks.
