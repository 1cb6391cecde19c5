pg-06: balanced clock trunks and port registers
================================================

The partition was rebuilt from synthesis to its abstract views to close the port-register
budget of the specification (registers on each interface's port paths within 25 ps of their
own mean at SS and FF). In pg-05 the north interface's registers spread 30.5 ps from their
mean at SS, and the flat clock check of the plane read 31.7 ps.

Cause
-----

A debug session on the pg-05 layout grouped every register by the clock trunk above it::

    SS clock_trunk_buffer_west n=2284 min 223.1 mean 245.7 max 267.9   (placement estimate)
    SS clock_trunk_buffer_east n=2317 min 209.0 mean 223.8 max 255.6

The tree builder balances the trees of the two trunk nets each on its own, so the west half
of the partition was clocked about 20 ps after the east half at SS (13 ps at FF). Every
interface has ports in both halves, so that gap went straight into the port-register spread.
Moving late registers one level up the tree (a first try) overshot by one buffer's delay and
left them early instead (ingress 33.0 ps); it was not kept.

Changes
-------

* Clock tree stage: clock buffers in series ahead of the earlier trunk's buffer until the
  two trunks' mean arrivals at SS are within 7 ps on placement estimates. One buffer was
  enough (west 245.4 ps, east 224.7 ps before; 243.6 and 244.5 ps after).
* Routing stage, on global-route wires before repair: where an interface's registers spread
  more than 18 ps from their mean at some corner, each register farther than 10 ps from it
  moves to a leaf net within 30 um whose registers are clocked nearer the mean at both
  corners, at most three registers to a leaf in a round, two rounds. The first round moved
  35 registers, the second none were needed.

Result
------

Port registers on the routed, extracted layout (flow report ``7_port_skew.txt``)::

    interface    corner registers   mean_ps spread_ps
    ingress      SS           148     215.4      16.3
    ingress      FF           148     131.7       9.5
    north        SS           227     200.8      11.3
    north        FF           227     124.1       6.1

The whole sign-off of this layout gives SIGNOFF PASS (27 checks pass; frozen, antenna, rebuilt,
levels, goals, faults and record are not applicable at this level). Its record is in
``runs/signoff.csv``.

==============================  ========  ========
Figure                          pg-05     pg-06
==============================  ========  ========
cells after synthesis           20,113    20,106
cells after routing             24,827    24,413
setup slack, SS (ps)            +147.5    +180.8
hold slack, FF (ps)             +13.9     +13.7
clock skew (ps)                 36.9      35.7
port skew, sign-off (ps)        29.6      26.0
port skew, own, worst (ps)      30.5      16.3
clock latency, SS (ps)          175.6     204.9
utilization                     56.6%     56.4%
static IR drop                  0.28%     0.16%
power, workload (mW)            25.95     25.94
lines and branches covered      99.0%,    99.0%,
                                98.8%     98.8%
mutants caught, all             28 of 30  28 of 30
==============================  ========  ========

The sign-off's port skew is read over all 4,597 registers against the clock's mean (limit
58.8 ps); the specification's budget is per interface and is checked by the flow's report and
the flat clock check. The clock latency rose by 29 ps with the trunk delay and the leaf moves;
the plane's insertion-delay budget (595 ps at SS) is checked on the flat layout of the top.
