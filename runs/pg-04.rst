pg-04: clock trunk in the logic columns
=======================================

pg-03 passed sign-off's port skew bar, but the plan asks that the registers behind each
interface's ports lie within 25 ps of their own mean at SS and FF, and they did not. The
finish stage now measures this (``reports/7_port_skew.txt``), and on pg-03's layout it read:

=========  ======  =========  =========  ===========
Interface  Corner  Registers  Mean (ps)  Spread (ps)
=========  ======  =========  =========  ===========
ingress    SS      148        184.5      34.2
north      SS      227        187.6      30.6
=========  ======  =========  =========  ===========

Sorting the flops' arrivals by place showed the cause. Flops in the north rows arrived at
about 185 ps and flops in the south rows at 200 to 220 ps. The tree was rooted at the
``clk`` pin in the middle of the north edge, so its first levels ran long wires south, and
the tree builder's own wire estimate made those shorter than extraction found them. Smaller
sink clusters made it worse (38.5 ps) and removing the clock wire setting changed nothing,
so the leaves were not at fault. One trunk buffer in the west logic column brought it to
27.5 ps.

We now put two trunk buffers at mid-height, one in the middle of each logic column, and
build one tree below each from the flops of its half. Every corner of the partition is then
about the same distance from a root. The finish stage also reads the extracted parasitics
back before it reports, which it had not done in pg-02 and pg-03.

==============================  ========  ========
Figure                          pg-03     pg-04
==============================  ========  ========
port spread, ingress, SS (ps)   34.2      14.9
port spread, north, SS (ps)     30.6      18.6
port spread, FF (ps)            22.7      14.3
setup slack, SS (ps)            +92.7     +131.0
hold slack, FF (ps)             +9.1      +9.2
hold buffers, clock tree        2,412     3,196
cells after routing             27,252    27,987
==============================  ========  ========

The slacks are the finish stage's, with extracted wires and the router's estimate of
sign-off. Each tree's builder reported 111 to 118 ps below its trunk buffer, and the mean
arrival at the port registers from the ``clk`` pin is 188 to 199 ps at SS. The two trunks
cost 784 more hold buffers, mostly at SRAM inputs, since the SRAMs now see a smaller lead
over the flops.

The whole sign-off, run on a draft of the design file, passed every layout and timing check
on this layout, and its own port skew figure fell from 30.2 to 16.8 ps::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.18543 hold_slack_ns=0.014067

==========================  ========  ========
Sign-off figure             pg-03     pg-04
==========================  ========  ========
setup slack (ps)            +186.5    +185.4
hold slack (ps)             +13.9     +14.1
clock skew (ps)             41.2      25.7
port skew (ps)              30.2      16.8
clock latency, SS (ps)      188.7     189.5
utilization                 56.2%     56.6%
==========================  ========  ========

The run still fails ``design``, ``mutants``, ``gatesim``, ``power`` and ``ir``, which need a
bench of the partition that stays outside the design, and ``record``. Static IR drop is
therefore still unmeasured.
