top-03 to top-06: clock balance, clean routing and the first finished top
=========================================================================

These four runs took the top from a tree whose clocks disagreed to a finished layout with no
router fault and positive slack on extracted parasitics. Each changed one or two things, and
the table at the end gives the figures of each.

top-03
------

The tree's latencies were wrong by whole periods, and the reason was in the constraints::

    (clk_core ^) r 530.0:1723.4 f 1132.3:1752.0

The idle test clock had an input delay on clk_core, and through the third term of the OA222 that
synthesis makes of each clock mux it reached the clock network, so its data arrivals spread into
every register's clock. The signoff crossing check flagged the same path (``test_clk (clk_core)
to clknet_0__09433_ (clk_ref)``). We now hold test_clk low by case analysis in functional mode.

With the divider clocked from the root, clk_axi reached its registers 138 ps before clk_core, so
every path between the two related clocks needed hold cells. The clock tree stage now puts clock
buffers in series behind the clk_axi mux, one at a time, until the mean arrivals lie within 12 ps.
A first version worked out the number from one buffer's delay, overshot by 122 ps and was
dropped. Seven buffers close the gap in every run since.

The crossing check also found the scan chains ending on clk_ref flops, so that the sequencer's
state reached scan_out. The sequencer now stays off the chains with its reset stages, and every
chain keeps to the related core and AXI clocks. The routing of top-03 used the closed register
file view from top-02 and left only 4 faults, all ``Max Width`` on the 12 um VDDA and VSSA straps:
M8 takes no wire over 2 um, so the straps are now 2 um wide.

top-04 and top-05
-----------------

The core reset and the grants leave the west column and the middle of the band for loads up to
500 um away. Allowing the placer to copy late registers (``register_copies``) moved placement
from -41.2 to +92.0 ps. Both runs then lost setup at global route, where 4,557 and 6,288 more hold
buffers went in. Setting the hold margin from 15 to 5 ps left the clock tree stage with hold met.

top-06
------

The keep-out blockages that hold the core grid off the PLL now reach 1 um past the halo on M5 and
above, so that the M5 straps do not end inside the halo's own routing blockages, which gave 15
spacing faults at the finish of top-05. The finish with extracted parasitics is the first one
to close setup and hold at both corners.

==========  ============  ============  ============  ============  =====  =======
Run         Place (ps)    Tree (ps)     Route (ps)    Final (ps)    DRC    Cells
==========  ============  ============  ============  ============  =====  =======
top-02      +103.2        -8.5          -59.0         not run       5,457  50,510
top-03      -41.2         -44.6         -35.1         not run       4      51,300
top-04      +92.0         -21.2         -181.2        not run       4      48,767
top-05      +92.0         -21.8         -147.2        not run       0      50,251
top-06      +124.7        +6.8          -56.9         +72.5         0      48,472
==========  ============  ============  ============  ============  =====  =======

Figures are setup WNS at SS with derates and uncertainty. Route figures rest on global-route
estimates, the final one on extraction. Hold at FF after repair was +14.2, +8.1, +8.7 and +7.1 ps
for top-03 to top-06. Cells are standard cells of the routed top, without ties, taps or fill;
13,734 of top-06's are hold buffers.

The flat measurement of top-06 with both levels' extracted parasitics (``make
check-insertion-top``) reads, at SS::

    clk_core: 24540 clock pins, 445.1 to 487.4 ps from u_pll/clk_out, skew 42.3 ps
      top: 4068 pins, 467.4 to 487.1 ps
      partition: 20472 pins, 445.1 to 487.4 ps
    clk_axi: 175 clock pins, 507.9 to 509.9 ps from u_pll/clk_out, skew 2.0 ps
    u_pg0/clk: 309.0 ps

The first run of that script counted the clk_axi divider, which the tree clocks from the root on
purpose, and failed on a skew of 404.5 ps. The divider is now left out of the skew group. The
partitions' clock pins are reached at 305 to 309 ps, 15 to 19 ps over the 290 ps share, which the
partitions' own 140 to 180 ps make up.

Still open on this layout: the crossbar's far path (an input register over partition 0 to the
select of output 15) read -169 ps at global route in top-05 and met on extraction in top-06, so it
has no margin; and rst_n reaches every core flop's synchronous reset through the third term of
the test-mode reset mux, which the set_max_delay on rst_n then times (-94 ps in top-05).
