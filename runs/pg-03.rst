pg-03: SRAM clocks above the leaves
===================================

This run took the new queue RTL and joined each SRAM's clock pin to the input net of the
nearest leaf buffer, one level above the leaves, in place of a leaf itself (see pg-02). The
whole sign-off was run on the result, on a draft of the design file.

Every layout and timing check passed. The clock check, which had failed on 63 slow clock pins,
now reads a largest clock-pin slew of 27 ps at TT against the limit of 60 ps::

    PASS  clocks       10 of 10 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed

Clocking the SRAMs about one buffer earlier than the flops also cut the hold buffers that
the clock tree stage put in from 3,714 to 2,412, and the cells after routing from 29,019 to
27,252. The SRAM read path did not suffer: sign-off's worst setup path is 186 ps
inside the period.

==========================  ===========  ===========
Figure                      pg-02        pg-03
==========================  ===========  ===========
setup slack, SS (ps)        +170         +186.5
hold slack, FF (ps)         +12.6        +13.9
clock-pin slew, TT (ps)     72.6         27.1
hold buffers, clock tree    3,714        2,412
cells after routing         29,019       27,252
utilization                 57.0%        56.2%
==========================  ===========  ===========

Sign-off measured a mean clock arrival of 188.7 ps at SS from the ``clk`` pin, 41 ps of skew
and 30.2 ps of port skew. The port skew passes sign-off's bar, but it is over the 25 ps that
the plan asks of each interface's port registers, so that target is still open. Utilization
is 56.2% against the 54% target, inside the floorplan check's tolerance of 3 points.

Still failing are the checks that need a bench of the partition without references into
the design (design, mutants, gatesim, power and so ir) and the sign-off record. Static IR
drop of the partition has therefore not been measured yet.
