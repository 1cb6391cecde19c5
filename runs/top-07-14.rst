top-07 to top-14: shift mode, the cost of hold and the two related clocks
========================================================================

Sign-off on the finished top-06 passed placement, structure, grid, macros, parasitics, routing,
clocks (port skew included), constraints and exceptions, and failed in three places that these
runs mended. top-09 then took up the new crossbar stage and the partition's new views.

Shift mode
----------

Sign-off times the shift mode, which the flow does not::

    fail hold/shift/SS: -0.22326 ns, u_ctrl.u_pll_seq.pll_ready$_DFF_P_/QN to
        u_ctrl.u_regs.u_sync_ready_status.stage[0]$_DFF_P_/D; 15 of 10439 endpoints miss
    fail output_hold/shift/FF: -0.021686 ns, u_ctrl.u_axi.axi_rdata[22]$_DFFE_PP_/QN to axi_rdata[22]

In shift the test clock reaches the sequencer through the short reference tree, so every path from
it into the core domain missed hold. In test mode the sequencer holds the PLL in reset and never
sees lock, so pll_ready and the applied setting stand still, and the shift constraints now say so
with a false path from those flops (top-07). The AXI outputs miss because the test clock reaches
the AXI registers without the divider's delay, some 65 ps earlier against the mean at FF. The route
stage now gives those outputs 80 ps more hold for one repair. Sign-off also wanted a buffer on
test_clk, which the port buffering leaves out under case analysis; it is now put in by hand.

Hold cost
---------

top-07 ended with 13,870 hold buffers, over a quarter of the top's cells. Most padded ends that
met hold already: under the sign-off aim the hold slack keeps what switching neighbours take, and
our own 15 ps margin was paid on top of it. The hold repair now pads only ends under the margin,
and only up to it (a hook of the router's options), with the margin at 10 ps, which covers the
step from global-route estimates to extraction. That halved the hold buffers (6,982 in top-08).

clk_axi under extraction
------------------------

top-09 missed on the paths between the two related clocks::

    u_ctrl.u_drop.count[8][0]$_DFFE_PP_/D   -22.82 (VIOLATED)    setup, SS, from drop_clear on clk_axi
    u_ctrl.u_axi.axi_arready$_DFF_P_/SI      -9.16 (VIOLATED)    hold, SS, scan step from clk_core

On one layout the three readings of the two trees' mean arrivals at SS differ:

======================  ============  ============
Parasitics              clk_core      clk_axi
======================  ============  ============
placement estimate      522.8 ps      568.5 ps
global-route estimate   571.6 ps      568.1 ps
extracted               477.6 ps      547.3 ps
======================  ============  ============

Extraction speeds the long clk_core trunk by some 24 ps more than the short clk_axi tree. Evening
the delay line out again on global routes made it worse (hold -51.9 ps at SS). The clock tree stage
now aims clk_axi 24 ps ahead of clk_core on placement estimates, and top-10 closed.

top-11 missed again on the same path, by -21.6 ps, with 19 hold buffers on it. At FF the clear left
drop_clear at 268 ps and reached the counter clocked at 335 ps, while at SS the two clocks stood
the other way round (534 against 452 ps). The clk_axi path runs through the divider flop, an
inverter and the mux gate, all in the regular flavour, which slows far more from FF to SS than the
low-Vt tree of clk_core. These three cells now take the tree's flavour, and top-12 closed with
101.5 ps to spare.

Slew on the test controls
-------------------------

Sign-off on top-10 found six pins at 0.48 ns of slew against the 0.32 ns limit, all on the
inverted test_mode. Held constant by case analysis, the test controls' nets had been passed over by
the repair. From top-11 on they are repaired with their case analysis lifted for that step, and from
top-13 on also on global routes, since top-12 still had the six pins at 0.54 ns.

==========  =========  =========  ==========  =====  =============  =======
Run         WNS (ps)   TNS (ps)   Hold (ps)   DRC    Hold buffers   Cells
==========  =========  =========  ==========  =====  =============  =======
top-07      +42.9      0          +1.9        0      13,870         48,485
top-08      +45.3      0          +3.5        0      6,982          42,065
top-09      -22.8      -28.5      -1.0        0      7,861          41,496
top-10      +20.7      0          +9.2        0      7,933          41,563
top-11      -21.6      -30.7      +9.4        0      7,929          not counted
top-12      +101.5     0          +8.2        0      7,694          41,263
top-13      +114.8     0          +8.4        0      7,738          42,786
top-14      -25.5      -45.9      +8.3        0      8,349          not counted
==========  =========  =========  ==========  =====  =============  =======

All are finished layouts on extracted parasitics, setup at SS and hold at FF (top-09's worst hold
was -9.2 ps at SS). Cells are the routed top's standard cells without ties, taps or fill.

Sign-off on top-13 passes slack in every mode and corner but one hold end in shift at FF::

    fail hold/shift/FF: -0.001256 ns (at least 0), u_ctrl.u_regs.drop_clear[8]$_DFF_P_/QN to
        u_ctrl.u_drop.clear_seen[8]$_DFF_P_/D; 1 of 11480 endpoints miss

It is the same early clk_axi in shift. top-14 asked the repair for 65 ps more hold on every path from
clk_axi into clk_core, which padded the drop clear and cost 25.5 ps of setup at SS, so it was not
kept. A delay on the test clock's input of the clk_axi mux, as long as the divider's, would make
the shift mode match the functional one; it is not built yet.

On top-13 the flat measurement over both levels reads 440.5 to 499.9 ps for clk_core (skew 59.5 ps,
23,000 clock pins) and 479.6 to 484.7 ps for clk_axi; the partitions' clock pins are reached at
301.5 to 313.3 ps. The keep-out check finds the nearest cell 10.05 um from the PLL and no foreign
shape in the halo. rst_n still reaches every core flop's synchronous reset through the third term
of the test-mode reset mux, which the crossing check fails, and IR drop and power were not run.
