top-01: first top placement
===========================

This was the first run of the top's flow on the full RTL, with the partition's abstract from
its floorplan stage and the PLL views. Synthesis gave 20,926 cells, 4,259 of them flops, with
the partitions, the PLL and the register files as boxes. The floorplan came out as planned: the
partitions 115.00 x 153.36 um at x = 80.256 um onwards with 11.136 um channels, a top band
67.7 um high and the PLL 12.1 um from the west edge.

Placement itself went well, but timing showed two faults in the constraints and the scan order::

    Startpoint: test_clk (input port clocked by clk_core)
    Endpoint: u_ctrl.u_clocks.u_mux_ref._03_
              (rising clock gating-check end-point clocked by clk_ref)
    ...
                                -409.1   slack (VIOLATED)

    Startpoint: u_ctrl.u_drop.count[4][13]$_DFFE_PP_ (clocked by clk_core)
    Endpoint: u_ctrl.u_pll_seq.count[3]$_DFF_P_ (clocked by clk_ref)
    ...  u_ctrl.u_pll_seq.count[3]$_DFF_P_/SI
                                -113.9   slack (VIOLATED)

Synthesis maps each test clock mux to an OA222 whose third term joins the two clock inputs. With
the select held by case analysis that term cannot change the output, but the timer still infers a
clock gating check there, so the idle test clock was timed against clk_ref, and in hold the same
check read -4,995 ps. We now turn off the inferred gating check on the three mux gates, with that
reason in the SDC.

The chains had been stitched by location alone, so a chain could run from a clk_core flop into
a clk_ref flop. In functional mode the scan input is still timed, and that crossing had no bound.
Each chain now takes its share of the clk_core flops first, then of the clk_axi flops and last of
the clk_ref flops, so every scan step in functional mode is a related-clock path or one of the
bounded crossings.

=============  ========  ========  =========  =======
Run            WNS (ps)  TNS (ps)  Hold (ps)  Cells
=============  ========  ========  =========  =======
top-01         -409.1    -1,249.9  -4,995.1   32,162
top-02         +103.2    0         -25.1      32,162
=============  ========  ========  =========  =======

WNS is at SS with the derates and uncertainty and ideal clocks, hold at FF before the clock tree.
The cells leave out 1,034 tie cells and 11,454 taps and end caps. The design was not routed, and
the shift mode was not timed by the flow.
