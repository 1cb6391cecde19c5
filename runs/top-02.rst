top-02: first top clock tree and route
=====================================

This run took the placement of top-02 (WNS +103.2 ps, ideal clocks) through the clock tree and
the router. It settled how the register files and the clk_axi divider hang on the tree, and it
showed that the kit's register file view cannot be routed as it stands.

Register files and divider
--------------------------

We first took the register files' clock pins off the net before the tree was built and hung each
on the nearest leaf afterwards, as the partition does with its SRAMs. Here that clocked them at
672 ps, over the 595 ps limit, because the leaves near them already carried their full load. Left
on the net, the tree builder treats them like flops, and they came out at 569 ps at most, so
they now stay on it.

The divide-by-2 flop at first sat on a leaf like any flop, so clk_axi started some 500 ps late
and its registers ran from 480 to 940 ps (SS late), far past the 714 ps limit. The divider is clock
generation and not a sink to balance, so it is now moved to the root net behind the core clock
mux after the tree is built. That brings clk_axi to 209 to 478 ps.

Routing
-------

Detailed routing left 5,457 violations, all along the west edges of the 16 register files::

    violation type: Metal Spacing
        srcs: net:_05418_ inst:g_egress\[5\].u_egress.u_fifo.u_macro
        bbox = (253.4750, 194.8320) - (253.5400, 194.8560) on Layer M4

The kit's view of ``fakeregfile_128x64`` starts its M4 obstruction 0.1 um inside the macro, and
its pins end at 0.024 um. The router runs each pin's wire into that gap and then stands too close
to the obstruction. The kit's fakeram views cover their whole outline, and their pins route
cleanly in the partition. We now build the top from a run-time copy of the register file view
whose M4 obstruction covers the outline too (``build/louvar_sch/views``, made by the make
fragment from the kit's file).

==================  ========  ========  =========  =======  =======
Stage               WNS (ps)  TNS (ps)  Hold (ps)  DRC      Cells
==================  ========  ========  =========  =======  =======
placement           +103.2    0         -25.1      -        32,162
clock tree          -8.5      -16.8     +14.8      -        39,460
routing             -59.0     -232.3    -2.7       5,457    50,510
==================  ========  ========  =========  =======  =======

WNS is at SS and hold at FF, with derates and uncertainty, on the router's estimate. The clock tree
and routing put in 6,952 and 9,302 hold buffers, most of them on scan inputs, on the crossbar and
scheduler inputs from the partitions and on the register files' write data, whose 50 ps hold
binds at every corner. No extraction or sign-off ran on this layout.
