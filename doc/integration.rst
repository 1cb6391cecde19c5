======================
Louvar-SCH integration
======================

Louvar-SCH is one switch plane of the fabric element, delivered as the routed block
``louvar_sch``, and the fabric element places 16 of them. Cells come in from the ingress link
layers on the south edge and leave to the egress link layers on the north edge. Registers,
clocks, resets, test and the PLL supply are on the west edge. Inside are four copies of the
port group ``louvar_pg``, 16 SRAMs in the port groups, 16 register files along the north edge
and the PLL ``u_pll`` in the west column. The ports and registers are specified in the
"Louvar-SCH interface" and the design in the "Louvar-SCH plan".

Figures below come from the layouts of runs pg-07 (port group) and top-24 (plane), which the
release 1.1 run rebuilt unchanged, and each names its run.

.. list-table:: The block
   :header-rows: 1
   :widths: 40 40 20

   * - figure
     - value
     - run
   * - outline
     - 576 x 230 um, long side east-west
     - top-24
   * - port groups
     - 115 x 146.88 um each, lower left corners at x = 80.256, 206.400, 332.544 and 458.688 um,
       y = 6.528 um
     - top-24
   * - PLL
     - 50 x 40 um, lower left corner at (10.176, 170.496) um
     - top-24
   * - cells after routing
     - 24,673 in each port group, 39,927 in the top (taps, fill and ties left out)
     - pg-07, top-24

Pins
====

Every signal pin is on the die boundary. Ingress pins are on M5 along the south edge, each one
directly below the port group pin it feeds, so each port's pins sit under that port's quarter
of its port group. Egress pins are on M5 along the north edge, each port's pins spread over
the same column. West pins are on M4 at a pitch of 0.96 um and start just south of the PLL
keep-out. No signal pin is on the east edge.

The table is written by ``scripts/pin_table.py`` from the final DEF of the plane
(``build/louvar_sch/7_final.def``, run top-24) with
``python3 scripts/pin_table.py --def build/louvar_sch/7_final.def``. Positions are pin centres
in um from the lower left corner of the block: x on the south and north edges, listed west
to east, and y on the west edge, listed north to south. A row on the south or north edge is
one port, and one-bit signals are that port's bit.

.. Written by scripts/pin_table.py from build/louvar_sch/7_final.def: 1314 signal pins (592 south, 592 north, 130 west), 4 supply pins.

=====  =======================  =====  ==========  =========  ==============  ===========================================================================================================
Edge   Group                    Layer  First (um)  Last (um)  Pitch (um)      Pins, in order
=====  =======================  =====  ==========  =========  ==============  ===========================================================================================================
south  port 0                   M5     81.612      107.628    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[0]`` to ``in_data[31]``, ``in_ready``, ``in_credit``
south  port 1                   M5     110.364     136.380    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[32]`` to ``in_data[63]``, ``in_ready``, ``in_credit``
south  port 2                   M5     139.116     165.132    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[64]`` to ``in_data[95]``, ``in_ready``, ``in_credit``
south  port 3                   M5     167.868     193.884    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[96]`` to ``in_data[127]``, ``in_ready``, ``in_credit``
south  port 4                   M5     207.756     233.772    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[128]`` to ``in_data[159]``, ``in_ready``, ``in_credit``
south  port 5                   M5     236.508     262.524    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[160]`` to ``in_data[191]``, ``in_ready``, ``in_credit``
south  port 6                   M5     265.260     291.276    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[192]`` to ``in_data[223]``, ``in_ready``, ``in_credit``
south  port 7                   M5     294.012     320.028    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[224]`` to ``in_data[255]``, ``in_ready``, ``in_credit``
south  port 8                   M5     333.900     359.916    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[256]`` to ``in_data[287]``, ``in_ready``, ``in_credit``
south  port 9                   M5     362.652     388.668    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[288]`` to ``in_data[319]``, ``in_ready``, ``in_credit``
south  port 10                  M5     391.404     417.420    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[320]`` to ``in_data[351]``, ``in_ready``, ``in_credit``
south  port 11                  M5     420.156     446.172    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[352]`` to ``in_data[383]``, ``in_ready``, ``in_credit``
south  port 12                  M5     460.044     486.060    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[384]`` to ``in_data[415]``, ``in_ready``, ``in_credit``
south  port 13                  M5     488.796     514.812    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[416]`` to ``in_data[447]``, ``in_ready``, ``in_credit``
south  port 14                  M5     517.548     543.564    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[448]`` to ``in_data[479]``, ``in_ready``, ``in_credit``
south  port 15                  M5     546.300     572.316    0.720 to 0.768  ``in_valid``, ``in_sop``, ``in_eop``, ``in_data[480]`` to ``in_data[511]``, ``in_ready``, ``in_credit``
north  port 0                   M5     81.228      107.148    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[0]`` to ``eg_data[31]``, ``eg_ready``, ``eg_credit``
north  port 1                   M5     109.980     135.900    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[32]`` to ``eg_data[63]``, ``eg_ready``, ``eg_credit``
north  port 2                   M5     138.732     164.652    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[64]`` to ``eg_data[95]``, ``eg_ready``, ``eg_credit``
north  port 3                   M5     167.484     193.404    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[96]`` to ``eg_data[127]``, ``eg_ready``, ``eg_credit``
north  port 4                   M5     207.372     233.292    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[128]`` to ``eg_data[159]``, ``eg_ready``, ``eg_credit``
north  port 5                   M5     236.124     262.044    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[160]`` to ``eg_data[191]``, ``eg_ready``, ``eg_credit``
north  port 6                   M5     264.876     290.796    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[192]`` to ``eg_data[223]``, ``eg_ready``, ``eg_credit``
north  port 7                   M5     293.628     319.548    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[224]`` to ``eg_data[255]``, ``eg_ready``, ``eg_credit``
north  port 8                   M5     333.516     359.436    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[256]`` to ``eg_data[287]``, ``eg_ready``, ``eg_credit``
north  port 9                   M5     362.268     388.188    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[288]`` to ``eg_data[319]``, ``eg_ready``, ``eg_credit``
north  port 10                  M5     391.020     416.940    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[320]`` to ``eg_data[351]``, ``eg_ready``, ``eg_credit``
north  port 11                  M5     419.772     445.692    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[352]`` to ``eg_data[383]``, ``eg_ready``, ``eg_credit``
north  port 12                  M5     459.660     485.580    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[384]`` to ``eg_data[415]``, ``eg_ready``, ``eg_credit``
north  port 13                  M5     488.412     514.332    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[416]`` to ``eg_data[447]``, ``eg_ready``, ``eg_credit``
north  port 14                  M5     517.164     543.084    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[448]`` to ``eg_data[479]``, ``eg_ready``, ``eg_credit``
north  port 15                  M5     545.916     571.836    0.720           ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data[480]`` to ``eg_data[511]``, ``eg_ready``, ``eg_credit``
west   clocks, resets and test  M4     156.492     149.772    0.960           ``ref_clk``, ``link_clk``, ``axi_clk``, ``test_clk``, ``rst_n``, ``rst_axi_n``, ``test_mode``, ``scan_en``
west   scan chains              M4     148.812     134.412    0.960           ``scan_in[k]`` and ``scan_out[k]`` alternately, k = 0 to 7
west   AXI write address        M4     133.452     120.972    0.960           ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[0]`` to ``axi_awaddr[11]``
west   AXI write data           M4     120.012     84.492     0.960           ``axi_wvalid``, ``axi_wready``, ``axi_wdata[0]`` to ``axi_wdata[31]``, ``axi_wstrb[0]`` to ``axi_wstrb[3]``
west   AXI write response       M4     83.532      80.652     0.960           ``axi_bvalid``, ``axi_bready``, ``axi_bresp[0]`` to ``axi_bresp[1]``
west   AXI read address         M4     79.692      67.212     0.960           ``axi_arvalid``, ``axi_arready``, ``axi_araddr[0]`` to ``axi_araddr[11]``
west   AXI read data            M4     66.252      32.652     0.960           ``axi_rvalid``, ``axi_rready``, ``axi_rresp[0]`` to ``axi_rresp[1]``, ``axi_rdata[0]`` to ``axi_rdata[31]``
=====  =======================  =====  ==========  =========  ==============  ===========================================================================================================

====  ======  =====  ==================================================================================================================
Pin   Use     Layer  Shapes
====  ======  =====  ==================================================================================================================
VDD   power   M9     53 vertical straps in 59 pieces, 1.600 um wide, x = 9.560 to 571.160 at a pitch of 10.800 um, y = 2.151 to 227.619
VDDA  power   M8     one shape of 2.000 x 2.000 um, centre x = 1.000, y = 178.496
VSS   ground  M9     53 vertical straps in 60 pieces, 1.600 um wide, x = 4.160 to 565.760 at a pitch of 10.800 um, y = 2.151 to 227.619
VSSA  ground  M8     one shape of 2.000 x 2.000 um, centre x = 1.000, y = 202.496
====  ======  =====  ==================================================================================================================

The M9 straps near the PLL are cut around its keep-out, which is why some straps are in two
pieces. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output with a
load of 10 fF.

Clocks and port timing
======================

.. list-table::
   :header-rows: 1
   :widths: 14 8 18 60

   * - pin
     - dir
     - clock
     - use
   * - ``ref_clk``
     - in
     - 100 MHz
     - PLL reference and the PLL sequencer's clock, needed at all times
   * - ``link_clk``
     - out
     - 850 MHz (1,176 ps)
     - ``clk_core`` forwarded, the clock of every ingress and egress link layer
   * - ``axi_clk``
     - out
     - 425 MHz (2,352 ps)
     - ``clk_axi`` forwarded, the clock of the AXI4-Lite master
   * - ``test_clk``
     - in
     - 100 MHz
     - scan shift, used only with ``test_mode`` high

``clk_core`` starts at the PLL output ``u_pll/clk_out`` and ``clk_axi`` is divided from it,
so both start inside the block. ``link_clk`` and ``axi_clk`` bring them out, and the link
layers and the AXI master must be clocked from these two pins and from nothing else.
``clk_axi`` is related to ``clk_core``, and every ``clk_axi`` edge falls on a ``clk_core``
edge.

Port budgets count from the mean clock arrival at the block's registers. The constraints give the
time outside the block for each interface, and the link layer or the AXI master must fit
its own path from its flop to the block's pin (or back) into that time. Because the budget starts
at the block's registers' mean clock arrival, the chip's tree behind ``link_clk`` (or ``axi_clk``)
must bring the link layers' flops to the same insertion delay from ``u_pll/clk_out`` as the block's
registers below. Any difference is taken from the budget, or from hold if the link layer's
flops are clocked late. The minimum delay is 0 ps at every port, so hold needs nothing more
than that balance. The uncertainty is 35 ps for setup, which includes the PLL's jitter, and
10 ps for hold.

.. list-table:: Port budgets in ``func``, from the constraints
   :header-rows: 1
   :widths: 44 14 14 14

   * - ports
     - clock
     - input, outside
     - output, outside
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data``, ``in_credit``, ``in_ready``
     - ``link_clk``
     - 470 ps
     - 470 ps
   * - ``eg_credit`` in, ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data``, ``eg_ready`` out
     - ``link_clk``
     - 530 ps
     - 590 ps
   * - ``axi_*``
     - ``axi_clk``
     - 1,000 ps
     - 1,000 ps

.. list-table:: Clock arrival at the port registers, flat timing of both levels at SS
   :header-rows: 1
   :widths: 40 30 30

   * - registers
     - mean (ps)
     - farthest from the mean (ps)
   * - ingress, each port group's south registers
     - 506.8 to 522.8
     - 15.9
   * - egress
     - 507.3
     - 18.1
   * - AXI
     - 512.4
     - 1.4

These arrivals come from the flat clock check of top-24, from ``u_pll/clk_out``. At FF the
ingress registers stay within 10.6 ps of their mean, the egress registers within 11.3 ps and
the AXI registers within 0.8 ps. Over all flop and memory clock pins ``clk_core`` arrives at
471.0 to 533.0 ps and ``clk_axi`` at 511.0 to 514.4 ps, with a skew of 62.1 ps (top-24).

The Liberty views of ``louvar_sch`` time no data port. ``clk_core`` and ``clk_axi`` start at
the PLL inside the block, so the timing model has no input clock pin to relate the link and
AXI ports to, and those ports carry only their capacitance and transition limits. Its arcs
are those of ``ref_clk`` (its insertion delay, and the setup of ``rst_n`` against it) and the
delay of the forwarded clocks at ``link_clk`` and ``axi_clk``, which the model relates to
those pins themselves. The timing of the link and AXI ports is the port budgets above, which
the stand-alone constraints of the hand-off give as input and output delays against
``clk_core`` and ``clk_axi``, each with the register nearest the mean arrival as its
reference pin. A chip-level timing run should therefore read the netlists, parasitics and
constraints of the hand-off rather than time the block from its Liberty alone.

The PLL's ``lock`` output is asynchronous, and its view has no arc to it. The constraints bound
the wire from ``u_pll/lock`` to the first stages of its two synchronizers at 1,176 ps in both
modes and cut hold there. A timer lists those two first stages as unconstrained endpoints,
because no clocked path reaches them, yet it times the bound as a path without a clock: the
flat check reports its slack at both first stages (about 1,070 ps at SS). Besides them, only
the forwarded clocks ``link_clk`` and ``axi_clk`` are unconstrained in ``func``.

Reset and PLL programming
=========================

``ref_clk`` must run at 100 MHz while ``rst_n`` is low and stay running afterwards. With
``rst_n`` low the PLL is out of reset at its default setting (850 MHz), so it locks and
``link_clk`` runs, and the clocked resets of the plane act on it. ``rst_n`` must therefore
stay low for the PLL's lock time after ``ref_clk`` is stable, and for some link clock cycles
after that. The analog team's figures give no lock time. The simulation model of the PLL
locks 400 ns after it leaves reset, and that figure is used until the analog team gives one.
``test_mode`` must be low throughout.

A normal start:

#. Start ``ref_clk`` with ``rst_n`` and ``rst_axi_n`` low, and wait for the PLL to lock.
#. Raise ``rst_n`` and ``rst_axi_n``. The sequencer relocks the PLL at the default setting,
   which takes 27 reference cycles (270 ns) plus the lock time, and then releases the core
   and AXI domains. ``axi_clk`` is stopped low during this time.
#. The AXI master's first transaction is accepted in the first cycle in which
   ``axi_awready`` or ``axi_arready`` is high.
#. When ``in_ready`` rises, each ingress link layer receives 64 ``in_credit`` pulses (one for
   each ``CELLS`` slot), one a cycle. It may send a cell against the first of them.
#. When ``eg_ready`` rises, each egress link layer gives its free buffers as ``eg_credit``
   pulses, since the egress credit counters start at zero.

``CTRL.SOFT_RESET`` is cleared by ``rst_n`` as well as by the AXI reset, so that no power-up
value can hold the core in reset until ``axi_clk`` runs. From the time ``rst_n`` is low until
the AXI domain has taken its clocked reset, ``axi_awready``, ``axi_wready``, ``axi_arready``,
``axi_bvalid`` and ``axi_rvalid`` are low whatever the power-up state, and the slave takes no
transaction. A master may present its first request before the readies rise and hold it.

To run the PLL at another setting, write the setting to ``PLL_CFG`` (0x080), then write 1 to
``PLL_CMD`` (0x084) and wait for its write response. The block then drops its readies,
resets the core and AXI domains, relocks and starts again as in steps 3 to 5, so cells held
in the plane are lost and the link layers start again from their credits. ``PLL_STATUS``
(0x088) then reads the applied setting. A setting at which the PLL never locks is cleared
only by ``rst_n``. The analog team gives no lock range. The PLL's simulation model locks when
REFDIV is not 0 and 100 MHz x FBDIV / REFDIV is from 400 to 1,200 MHz. The plane is timed at
850 MHz only. What each reset does at the ports, and the order of accesses around a
relock, are specified in the "Louvar-SCH interface", sections Resets and Where requests meet.

Power
=====

The core rails ``VDD`` and ``VSS`` enter through the M9 straps listed above. The grid analysis
assumes a bump array over the block on a 36 um grid, with the bump in column c and row r
centred at ((c + 0.5) x 36, (r + 0.5) x 36) um from the lower left corner, ``VDD`` where c + r
is even and ``VSS`` where it is odd, and a 16 um pad. Each M9 strap of the bump's net under
its pad is fed at three points 6 um apart, 236 points on ``VDD`` and 233 on ``VSS``, listed as
the power sources of the top's sign-off configuration. Bumps over the PLL and its keep-out
have fewer feed points or none, because the core grid stops short of the PLL. The chip's
bumps must stand where these points are, or the analysis does not hold for it.

The static drop limit is 3% of each core rail, shared between the levels because their
drops add. Sign-off reads the drop with ideal supplies at the feed points, the TT power of
the testbench's workload run and the 0.7 V nominal supply, so 3% is 21 mV.

.. list-table:: Static drop of the core rails
   :header-rows: 1
   :widths: 28 14 22 22 14

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - run
   * - port group
     - 0.5%
     - 0.20% (1.37 mV)
     - 0.17% (1.22 mV)
     - release 1.2.1 (pg-09)
   * - top
     - 2.5%
     - 1.49% (10.4 mV)
     - 2.36% (16.5 mV)
     - release 1.2.1 (top-30)
   * - both levels
     - 3.0%
     - 1.69%
     - 2.53%
     - release 1.2.1
   * - left for the chip
     - none
     - 1.31%
     - 0.47%
     - release 1.2.1

The shares leave the chip no part of the 3%, while the drops as built leave 1.31% on ``VDD``
and 0.47% on ``VSS`` for the bumps, package and anything above the M9 straps. The sum of the
two levels is a bound, since their worst points need not be at the same place.

``VDDA`` and ``VSSA`` are the PLL's own supply at core voltage. Each enters on its M8 pin on
the west edge and runs on a 2 um M8 strap, doubled by an M9 strap above it, 14.2 um to the
PLL's west pins. They are never joined to ``VDD`` or ``VSS``, inside the block or outside it,
and the chip must bring a separate, clean feed to each pin. The limit is 2% on ``VDDA``. The
drop from pin to PLL is 1.40% (9.8 mV) on ``VDDA`` and 1.40% on ``VSSA`` (releases 1.1 to 1.2.1), for the
PLL's stated 8 mW, so any drop of the chip's feed up to the pins must stay within the
remaining 0.60%.

.. list-table:: Power at TT on the testbench's workload run, functional mode (release 1.2.1, layouts of pg-09 and top-30)
   :header-rows: 1
   :widths: 50 20 30

   * - part
     - power
     - basis
   * - four port groups
     - 90.0 mW
     - 22.51 mW each, from their own run (pg-09)
   * - 16 register files
     - 88.4 mW
     - their Liberty, and 2 mW each as assumed for IR
   * - PLL, on ``VDDA``
     - 8.0 mW
     - as stated by the analog team
   * - top's own cells and clock tree
     - 12.5 mW
     - the rest of the total
   * - plane
     - 198.95 mW
     - sign-off power check (210.9 mW in release 1.1)

Keep-out and routing over the block
===================================

The block uses M1 to M7 for signals and M8 and M9 for its supplies, and its LEF obstructs M1
to M9 over the block. The chip may route nothing over the block and reaches it only through
its edge pins and from the bump layer onto the M9 straps.

The PLL's keep-out is inside the block and needs nothing from the chip. A 10 um halo around
the PLL holds no cells, and no signal wire passes over the PLL or its halo on M1 to M7 except
the PLL's own nets, which cross the east strip of the halo to its pins. In top-24 the
nearest cell was 10.02 um from the PLL, and no other net had a shape over it; the keep-out
check passed again on top-30 (release 1.2.1). The GDS holds
the PLL as an empty cell named ``louvar_pll``, which the analog team's layout replaces.

Scan and test
=============

With ``test_mode`` high every clock of the block, ``link_clk`` and ``axi_clk`` included, is
``test_clk``, the PLL is held in reset with its controls unchanged, and ``rst_n`` alone resets
every domain. ``test_mode`` is static and must be low in functional operation. The chains
shift with ``test_mode`` and ``scan_en`` high, at up to 100 MHz on ``test_clk``. In ``shift``
every data port has 30% of the 10 ns period outside the block (3,000 ps), counted from the
mean arrival of ``test_clk`` at the block's registers.

Chain k enters on ``scan_in[k]``, passes through chain k of ``u_pg0``, ``u_pg1``, ``u_pg2`` and
``u_pg3`` in turn and then through a share of the top's flops, and leaves on ``scan_out[k]``.
The scan flops have an inverting output only, so every stage inverts the shifted data and
the chain order must be taken from the netlist. The reset and lock synchronizers, the PLL
sequencer's flops, ``PLL_CFG``, the relock toggle and ``CTRL.SOFT_RESET`` are not on the
chains, because each has an asynchronous reset or is a synchronizer.

Each port group holds 544 integrated clock gates (``ICGx4``, SLVT), each in front of at most
24 registers. Their test enables are ``scan_en``, not ``test_mode``, so in ``shift`` every gate
is open and every chain flop shifts, while in capture with ``scan_en`` low the gates follow
their enables as in functional operation. The top holds 70 gates of its own over 1,058 register
bits (scheduler, egress FIFOs' data words, crossbar selects), with their test enables on ``scan_en`` too;
nine of them, whose registers spread farther than one leaf cluster, have copies by place
(``clockgate$_N_copyM``) on the same enable, 88 gate instances in all. A chip-level tool that
traces or balances the block's clock must walk through these gates: the registers behind a
gate are clocked one stage after its clock pin, and the tree balances them against the rest.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - value
     - run
   * - flops of a chain in each port group
     - 574 or 575
     - pg-07
   * - flops of a chain in the top
     - 591
     - top-24
   * - flops of a whole chain
     - 2,887 or 2,891
     - top-24

The scan shift simulation of top-24 shifts a pattern through all eight chains of the routed
netlists, before and after a capture, and every chain delivers it.

What is estimated
=================

The SRAMs (``fakeram_256x128``) and the register files (``fakeregfile_128x64``) have timing
views at the typical corner only, and the PLL's LEF, Liberty and model are ours, written from
the analog team's figures. Timing at these macros is signed off with a 10% derate on their
delays. The following figures rest on these views and are estimates:

* the timing of every path that starts or ends at a memory or at the PLL, and the flat
  setup and hold of both levels that include them
* the clock arrival at the 32 memory clock pins, and with it the insertion delay range and
  skew given under Clocks and port timing
* the power of the memories and the PLL, which is the power stated in the specification
  or in the views, and with it the plane's power and every static drop above

Hand-off
========

``make handoff`` builds the hand-off set from a clean checkout into ``build/handoff/``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the plane with the four port groups merged in, and the port group on its own. The
       memories and the PLL are empty cells of their own names.
   * - LEF
     - outline, pins on their edges and layers, supply pins and obstructions of
       ``louvar_sch``, and of ``louvar_pg``
   * - Liberty
     - timing models of ``louvar_sch`` and ``louvar_pg`` at SS, TT and FF, each corner
       written in a session of its own
   * - netlists
     - the final Verilog netlists of both levels, after the top's ECO stage, and a
       black-box stub of ``louvar_sch`` with its ports only
   * - SPEF
     - parasitics of each level, extracted with the kit's rules as sign-off extracts them,
       and the plane's parasitics with both levels joined (``louvar_sch_joined_ss.spef``,
       ``_tt`` and ``_ff``). The kit has one set of rules, so every corner holds the same
       extraction.
   * - SDC
     - constraints of each level for ``func`` and ``shift``, written by the timer from the
       final layout with every value resolved, so that they need only standard SDC commands
   * - PLL
     - stub, simulation model, LEF and Liberty at SS, TT and FF
   * - manifest
     - every file of the set with the stage, run and commit that made it

To read the set back in a timer, read the kit's cell views, the memory and PLL views, the
netlist of ``louvar_pg`` and then that of ``louvar_sch``, and link ``louvar_sch``, so that
``u_pg0`` to ``u_pg3`` resolve to the port group's netlist. Then read the joined SPEF of the
corner once at the top (``read_spef louvar_sch_joined_ss.spef``, without ``-path``) and the
stand-alone SDC of one mode, which already sets propagated clocks. In the joined file every
net that crosses a port group's boundary, the clock entry of each copy among them, is one
network from its driver to its loads, joined at the port group pin, and the port group's own
nets stand under the path of each copy. The timer must find a net's parasitics under its
top-level name. OpenSTA's ``sta`` does, and the read-back below runs in it. OpenROAD 26Q2
with ``link_design -hier`` does not, and leaves the boundary nets without parasitics whether
it reads the joined file or each level's SPEF, which puts the clock at the port groups'
registers 22 to 29 ps early. After reading, ``report_parasitic_annotation`` must find no
driver that has loads without parasitics.

``make handoff-check`` does this for ``func`` and ``shift`` at SS and FF, in a fresh timer
session for each, and compares the worst setup slack at SS and the worst hold slack at SS and
FF with the flat timing check of the layouts. The hand-off netlists and constraints are read
twice. With the layouts' own parasitics they must come within 5 ps of the flat check, which
leaves room for the one reference register that a stand-alone SDC holds for the port budgets
of each mode. With the hand-off SPEF they must come within 40 ps, because sign-off's
extraction reads about 9% less capacitance than the router's. The check also fails on a
missing clock, an unclocked register, or an unconstrained endpoint that the project's own
constraints do not leave unconstrained in the flat check as well. ``make handoff-check-fault``
shows that constraints without ``clk_axi`` fail it.

Release 1.3.2
=============

Release 1.3.2 keeps the ports, registers and timing of release 1.3.1 (``ID`` reads 0x4C53_4302).
A relock write whose last response is taken at the first ``axi_clk`` edge after ``rst_axi_n``
falls starts no relock, whether or not the master holds its ready high during its bus reset.
The PLL's simulation model keeps its clock running when a relock or ``rst_n`` changes its
setting, at any phase of its output. The top is laid out again from RTL, and the port group is
unchanged.

An integrator must take these views of release 1.3.2 again:

* the PLL's simulation model
* the top's GDS, final netlist and SPEF, and the joined SPEF of the plane at each corner
* the Liberty views of ``louvar_sch`` at each corner
* the top's stand-alone SDC of each mode, whose port budgets name another reference register
* the manifest

These stay as in release 1.3.1, as the release run found them (run record "Release 1.3.2"):

* every view of ``louvar_pg``: its LEF, netlist and Liberty files are the same, and its GDS,
  SPEF and SDC differ only in their date stamps
* the top's LEF and black-box stub, byte for byte
* the PLL's stub, LEF and Liberty views, byte for byte

Release 1.3.3
=============

Release 1.3.3 keeps the ports, registers, constraints and ``ID`` (0x4C53_4302) of release
1.3.2. Both levels are laid out again: the supply grid's M3 pads at the stacks from the M2
rails to the M5 straps are 38 nm tall, so that the wires beside them meet the design rule
manual's spacing at short edges, and one VDD strap end of the top encloses its V5 cut. The port
group keeps its placement and clock tree; the top was synthesized and placed anew (run record
"Release 1.3.3").

An integrator must take every view of both levels of release 1.3.3 again: GDS, LEF, netlists,
SPEF and the joined SPEF at each corner, Liberty views and stand-alone SDC, and the manifest.
They were not compared file by file with release 1.3.2's. The PLL's views are those of release
1.3.2. The figures that the sections above give for release 1.2.1 were not measured again; the
top's static drop in release 1.3.3 is 1.51% on ``VDD``, 2.36% on ``VSS`` and 1.40% on ``VDDA``,
and the plane's power at TT on the workload 198.61 mW.

Release 1.3.4
=============

Release 1.3.4 keeps the ports, registers, constraints and ``ID`` (0x4C53_4302) of release
1.3.3, and the port group's layout. Only the top was laid out again: its clock tree hangs the
register files' clocks higher, behind delay buffers, so that the files are clocked ahead of the
egress registers that write them, and the top holds fewer hold buffers (run record "Release
1.3.4").

An integrator must take these views of release 1.3.4 again:

* the top's GDS, final netlist and SPEF, and the joined SPEF of the plane at each corner
* the Liberty views of ``louvar_sch`` at each corner
* the top's stand-alone SDC of each mode, whose port budgets name another reference register
* the manifest

These stay as in release 1.3.3, as the release run found them:

* every view of ``louvar_pg``: its LEF, netlist and Liberty files are the same, and its GDS,
  SPEF and SDC differ only in their date stamps
* the top's LEF and black-box stub, byte for byte
* the PLL's views, byte for byte

The top's static drop in release 1.3.4 is 1.50% on ``VDD``, 2.36% on ``VSS`` and 1.40% on
``VDDA``, and the plane's power at TT on the workload 198.55 mW.
