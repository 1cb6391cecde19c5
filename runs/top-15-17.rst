top-15 to top-17: static drop, the analog supply and the test clock
===================================================================

The first IR run of the top, on top-13 with the workload of the bench, failed on all four rails::

    fail drop/VDD: 2.7853 % (at most 2.5), 19.5 mV at g_egress[6].u_egress.u_fifo.u_macro
    fail drop/VDDA: 3.6351 % (at most 2.5), 25.4 mV at u_pll (14.096, 178.496)
    fail drop/VSS: 3.1649 % (at most 2.5), 22.2 mV at g_egress[15].u_egress.u_fifo.u_macro
    fail drop/VSSA: 3.6351 % (at most 2.5), 25.4 mV at u_pll (14.096, 202.496)

VDDA and VSSA each ran on one 2 um M8 strap, 16 um long, since M8 takes no wider wire. The PLL now
stands with its halo at the west edge (10.2 um from it, 12.1 before), and a 2 um M9 strap runs over
each M8 strap, joined by a via array. That gives VDDA and VSSA 9.8 mV each, 1.40% of the supply,
inside the 2% that the PLL asks for.

The core rails dropped most at the register files along the north edge, where the egress logic
is densest. Each bump now feeds every M9 strap under its 16 um pad at three points, 6 um apart,
instead of one, which brought VDD to 1.90% in top-15 but left VSS at 2.83% at the east register
file. The M7 links between the M6 straps and the M8 mesh then went from a 10.8 to a 5.4 um pitch
(top-17), which took VSS to 2.37%.

top-15 also moved the shift-mode hold misses from 1 to 46 endpoints (-25.4 ps at FF), all from
clk_axi registers into the drop counters on clk_core. In shift the test clock entered the clk_axi
mux without the divider's delay. The clock tree stage now measures that delay (77 to 78 ps at SS)
and puts as many clock buffers on the mux's test clock input (3), so that shift keeps the balance
of functional mode, and the separate hold repair of the AXI outputs for shift was dropped. top-16
passed slack in every mode and corner.

=========  =======  =======  =======  =======  ==========  =========
Run        VDD      VSS      VDDA     VSSA     Shift hold  Setup SS
=========  =======  =======  =======  =======  ==========  =========
top-13     2.79%    3.16%    3.64%    3.64%    -1.3 ps     +114.8 ps
top-15     1.90%    2.83%    1.40%    1.40%    -25.4 ps    +139.5 ps
top-16     not run  not run  not run  not run  met         +84.9 ps
top-17     1.54%    2.37%    1.40%    1.40%    met         +100.7 ps
=========  =======  =======  =======  =======  ==========  =========

Drop is static at TT with 213.6 mW (top-17), of which 104 mW are the four partitions at their own
run's 25.95 mW, 32 mW the register files and 8 mW the PLL, as their views and the limits state, so
it is an estimate. The limit is 2.5% on every rail at this level, and the PLL's own 2% holds for
VDDA and VSSA.

Sign-off on top-17 passes placement, structure, grid, macros, parasitics, routing, corners,
slack (48 of 48), clocks, electrical, sdc, constrained, exceptions, power and IR. It fails
crossings on rst_n, which reaches every core flop's synchronous reset through the third term of
the test-mode reset mux (1,022 endpoints). DRC and LVS were not run, since the top has no GDS yet.

Whole sign-off of top-17
------------------------

The whole run on top-17, with the partition's passing run beside it, gave::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           4 of 4 items passed
    PASS  levels       1 of 1 items passed
    OPEN  crossings    11 of 12 items passed
    SIGNOFF OPEN louvar_sch (not signed off): 28 passed; open: crossings

Setup slack is +136.7 ps at SS and hold +7.7 ps at FF, power 213.6 mW at TT, and the static
drop 1.54% on VDD, 2.37% on VSS and 1.40% on VDDA and VSSA. The one open item is the
test-mode reset bypass, which synthesis maps to an OA222 whose redundant third term joins
``rst_n`` to the core's reset in functional mode. The fix is a reset mux that maps without
that term, an RTL change left for the next run. The project's own flat timing found the
shift mode's hold at FF 24 ps short at ``axi_rdata``, against the mean clock arrival over
both levels, which the top alone does not see.
