======================
Louvar-SCH integration
======================

Louvar-SCH is handed to chip integration as one routed block, ``louvar_sch``,
of 576 x 230 um with its long side east-west. It contains the four port groups,
32 memory macros and the PLL, and the fabric element places 16 copies. Ingress
link layers connect on its south edge and egress link layers on its north edge.
The ports and registers are specified in the "Louvar-SCH interface", and the design in the "Louvar-SCH plan".

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 35 12 53

   * - pins
     - edge
     - placement
   * - ``in_*``
     - south
     - port order from west to east, each port's pins under its port group
   * - ``eg_*``
     - north
     - port order from west to east
   * - ``axi_*``
     - west
     - north and south of the PLL
   * - ``ref_clk``, ``link_clk``, ``axi_clk``
     - west
     -
   * - ``rst_n``, ``rst_axi_n``
     - west
     -
   * - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     -
   * - ``VDDA``, ``VSSA``
     - west
     - beside the PLL, which is within 20 um of the west edge
   * - ``VDD``, ``VSS``
     - top
     - M8 and M9 mesh over the whole block

Exact pin positions are in the LEF. Signals use M1 to M7 inside the block, and
M8 and M9 carry its power mesh. The chip therefore routes no signals over the
block.

Clocks
======

The block makes its 850 MHz clock from the 100 MHz ``ref_clk``, and ``ref_clk``
must run before ``rst_n`` rises. Both link layers are clocked from our PLL
through ``link_clk``, and the AXI master through ``axi_clk`` at 425 MHz. These
are forwarded copies of ``clk_core`` and ``clk_axi``, and the port budgets hold
only if the link layers and the AXI master use them.

Insertion delay from the PLL's output to all flop and macro clock pins in the
block is held to the limits in the plan's Clock tree section. The link layers'
trees must be balanced to the same insertion delay, because the port budgets
count from the mean clock arrival at our port registers. The budgets themselves
are in the plan's Timing section and in the SDC.

In test mode (``test_mode`` = 1) all clocks of the block are ``test_clk``,
including the forwarded ones, and the PLL is held in reset. ``test_mode`` is
static and must be low in functional operation.

Resets
======

``rst_n`` resets the whole plane and ``rst_axi_n`` only the AXI slave and its
registers. Both are asynchronous and are synchronized inside. While ``rst_n``
is low the PLL runs at its default setting, and the forwarded clocks keep
running. After ``rst_n`` rises the plane relocks the PLL at the default setting
and holds all ready outputs low until it is done.

A normal start is as follows:

#. Start ``ref_clk`` with ``rst_n`` and ``rst_axi_n`` low.
#. Release ``rst_n`` and ``rst_axi_n``.
#. Wait for the AXI readies, then program the registers.
#. Start sending cells once ``in_ready`` is high and credits have arrived.

The egress link layers give their free buffers as credits once ``eg_ready`` is
high, and again after each core reset, since the egress credit counters start
at zero.

PLL supply and keep-out
=======================

The PLL has a separate supply, ``VDDA`` and ``VSSA``, at core voltage. It
enters on two west-edge pins and runs on separate straps to the PLL's west
side, and it is never joined to ``VDD`` or ``VSS``, inside the block or outside
it. The chip must bring a clean, low-resistance feed to these pins.

The PLL has a halo of 10 um that holds no cells, and no signal is routed over
it on M1 to M7. Both are inside the block and need nothing from the chip.

The core grid's IR analysis assumes supply at the chip's bump pads above the
block's M9 straps. The source points are listed in the block's sign-off
configuration, and the chip's bumps must match them.

Scan
====

Eight scan chains enter on ``scan_in[7:0]`` and leave on ``scan_out[7:0]`` on
the west edge, and shift at 100 MHz with ``test_mode`` and ``scan_en`` high.
Reset and lock synchronizers, the PLL's control flops, ``PLL_CFG`` and the
relock toggle are not on the chains.

Views
=====

``make handoff`` builds the views below from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the routed block with the port groups merged, and the PLL as an abstract
       to be replaced by the analog team's layout
   * - LEF
     - outline, pins and obstructions of the block
   * - Liberty
     - timing views at SS, TT and FF
   * - netlist
     - the routed Verilog netlist of both levels
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

What is estimated
=================

The memory macros have typical timing views only and carry a 10% derate, and
the PLL's LEF, Liberty and model are our own, written from the analog team's
figures. All timing figures at these macros, including the insertion delay to
the macro clock pins, are therefore estimates. The IR figures rest on the
assumed macro powers in the plan's Power section. The sign-off state and the
measured keep-out, ``VDDA`` isolation and insertion delay are in the README.
