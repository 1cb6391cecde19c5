=============
Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it and recomputing its budgets. Each
row is a fault shown by a failing case. Rows R1 to R17 come from that review,
and S1 to S5 from a second review of the specification's resets, relock and
scheduling. L1 is a change of the pipeline that layout called for, reviewed in
the same way before it went in. B1 is a fault that a bench check found after
the RTL freeze, and B2 one that the gate simulation of release 1.0 found. H1 and H2 are faults
of the hand-off set of release 1.1, and C1 to C5 come from the review of the clock gating and
hold recovery of release 1.2. E1 to E5 come from the review of the release 1.3 plan, which
makes ``DROP_SUMMARY`` and revision 2 of ``ID`` as a functional ECO of release 1.2.1's routed
top. A1 to A3 are faults of release 1.3's top, which release 1.3.1 mends in a new layout of the
top. A4 is a fault of release 1.3.1's top and A5 one of the PLL's simulation model, both
mended in release 1.3.2. T1 to T5 name the run that applies each reset alone in
mid-traffic, with an access in the first cycle after it ends. The fixes are in the plan and the interface specification, and any
later change to the architecture is reviewed the same way.

Bench runs are named by their plusargs, such as ``test=errors``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Output 7 is granted to input 1 and then to input 5 in the next epoch. If
       input 1's path has one more register, its word 15 and input 5's word 0
       reach output 7 on the same edge, one is lost, and the egress pairs words
       of two cells.
     - serious
     - All departure-to-egress paths have the same register depth, and each
       output's select switches when the new cell's word 0 arrives.
     - ``test=backtoback``
   * - R2
     - A departure and a drop at the VOQ limit free two slots in the same cycle
       and only one ``in_credit`` pulse is sent. The link layer loses a credit
       each time until the port stalls with an empty buffer.
     - serious
     - The free list takes two returns a cycle, and a pending-credit counter
       sends one pulse a cycle.
     - ``test=errors``
   * - R3
     - Drop counters on ``clk_axi`` see only the drops launched on one parity
       of ``clk_core``. Ten drops 16 cycles apart read as 10 or 0.
     - serious
     - The counters run on ``clk_core`` and are read over a timed path.
     - ``test=errors``
   * - R4
     - The wavefront is maximal, not maximum. Requests (0, 0), (0, 1) and (1,
       1) with the priority on diagonal 1 get one grant where two were
       possible, so uniform random traffic stays below line rate and cannot
       show 435 Gb/s.
     - serious
     - Throughput is measured on the (i + k) mod 16 workload, and the uniform
       figure is recorded as expected behaviour.
     - ``test=workload``, ``test=uniform``, model check
   * - R5
     - Latency was counted from edge to edge, one less than a count at the
       pins, and left no spare cycle for added registers.
     - minor
     - Latency is defined at the pins, 34 cycles at worst with four stages
       spare.
     - ``test=latency``
   * - R6
     - If the divider takes the core reset, setting ``CTRL.SOFT_RESET`` stops
       ``clk_axi`` before the write response, and the bit cannot be cleared.
     - serious
     - The divider has its own synchronizer on ``rst_n`` and ``pll_ready``.
     - ``test=softreset``, four-state reset simulation
   * - R7
     - Scanned sequencer flops toggle the PLL's reset and control pins in each
       shift cycle, and a relock loads new controls while the PLL is in reset.
     - serious
     - Controls are loaded one reference cycle before the PLL reset and held
       until after it. In test mode the PLL is held in reset and its driving
       flops are off the chains.
     - ``test=relock``, ``test=testmode`` (PLL model assertion), scan shift
       simulation
   * - R8
     - The relock resets the AXI slave while the write response is pending, and
       the same reset clears the toggle, and a second relock follows.
       ``rst_axi_n`` alone also relocks the PLL.
     - serious
     - ``PLL_CFG`` and the toggle are reset by ``rst_n`` only, and the toggle
       is passed on only after the responses are taken.
     - ``test=relock``, ``test=axireset``
   * - R9
     - A 21-word cell is dropped at word 15 with a credit, and words 16 to 20
       return another one that was never spent. The link layer then holds more
       credits than slots.
     - serious
     - A credit returns exactly when a slot returns to the free list.
     - ``test=errors``
   * - R10
     - With the VOQ limit at ``CELLS``, one output whose credits are withheld
       takes all slots of all ports and all outputs stop.
     - minor
     - The VOQ limit defaults to ``CELLS`` - 16.
     - ``test=stall``
   * - R11
     - The PLL's signal pins are on the inner edge of its halo, and a ban on
       signal routing across the halo leaves ``clk_out`` unroutable.
     - serious
     - Routing is blocked over the PLL on M1 to M7, the halo is free of cells,
       and only the PLL's nets cross it.
     - floorplan check script, keep-out measurement on the routed top
   * - R12
     - M7 is vertical in ASAP7, and an RVT trunk on M6 takes about 330 ps
       against a 250 ps share, which puts the PLL-to-flop delay at about 630 ps
       against 595.
     - serious
     - An M6 trunk with a non-default rule and low-Vt buffers at both levels,
       with shares of 290 ps and 270 ps.
     - flat insertion-delay check, run top-19: 491.7 to 561.6 ps at SS from
       ``u_pll/clk_out``, with the partitions' clock pins at 328.3 to 336.9 ps
       (over the 290 ps share) and the partition's own mean 204.9 ps (pg-06)
   * - R13
     - An egress branch 100 ps late is inside the skew limit but leaves ports
       12 to 15 75 ps from the mean, and a row balanced at SS opens by about 40
       ps at FF.
     - serious
     - Each interface's port registers are held within 25 ps of their mean at
       SS and FF, and the egress row is fed from the middle of the trunk.
     - port-register check, run top-19: every interface within 17.1 ps of
       its mean at SS and 10.8 ps at FF (egress 14.2 ps); partition ports
       within 16.3 ps in its own run (pg-06); sign-off clocks check passes
   * - R14
     - With 1% of the IR limit inside a partition and 2% at the top, the top
       was estimated at 2.4% while a partition used a fifth of its share.
     - serious, estimate
     - The split is 0.5% and 2.5%, with source points under each bump pad, and
       ``VDDA`` is held to 2% by a check of ours.
     - sign-off ir and VDDA check: partition 0.16% (pg-06), top VDD 1.77%,
       VSS 2.38%, VDDA and VSSA 1.40% (top-19)
   * - R15
     - ``CELLS`` was to be set from the synthesized count, but the 118,000
       cells are counted as placed, with 15,000 to 30,000 cells of hold
       buffers, trees and scan.
     - minor
     - Cells are counted at synthesis and at the first placement, and ``CELLS``
       is set for the placed total.
     - first placement of both levels (run record "Cell count and CELLS":
       118,985 cells with ``CELLS`` = 48)
   * - R16
     - In R0 and MY the SRAM's ``rd_out`` is below ``wd_in``, and with ingress
       to the south 532 wires cross each logic column.
     - minor
     - The SRAM pairs are placed in R180 and MX.
     - floorplan check script on the placed partition of pg-06 (24 of 24
       checks), also run in CI
   * - R17
     - 80 + 4 x 115 + 3 x 12 is 576 um, not 575.
     - minor
     - The die is 576 x 230 um until the outline is fixed at RTL freeze.
     - floorplan check script
   * - S1
     - A staged setting at which the PLL never locks stops ``clk_axi``, and
       ``rst_n`` cannot clear the staged setting or the toggle, so the plane
       stays down for good.
     - serious
     - ``PLL_CFG`` and the toggle are unscanned flops cleared asynchronously by
       ``rst_n``.
     - ``test=rstn``
   * - S2
     - With plain rotation, an output that is ready every second epoch is
       always won by the same eight inputs, and the other eight starve.
     - serious
     - An LFSR offset is added to the priority diagonal and renewed every 16
       epochs.
     - ``test=stall`` (drains of 1/2 to 1/16), model check
   * - S3
     - A relock resets the AXI slave under a read that was already accepted,
       and under write data accepted ahead of its address.
     - serious
     - After the relock write the slave holds ``axi_awready``, ``axi_wready``
       and ``axi_arready`` low and passes the toggle only when all accepted
       transactions have completed.
     - ``test=relock``
   * - S4
     - A reset asserts asynchronously into synchronous-reset flops whose
       outputs feed running logic, and the divider's reset can cut a runt pulse
       on ``axi_clk``.
     - serious
     - Two clocked flops follow each synchronizer, and all synchronous resets,
       the divider's included, come from the last of them.
     - ``test=softreset``, ``test=axireset``, ``test=rstn``, crossings check
   * - S5
     - In test mode the PLL is held in reset, and ``pll_ready`` keeps the
       functional resets asserted and scan capture reads reset values.
     - serious
     - In test mode the reset of each domain is ``rst_n`` alone. The test-mode
       reset ``test_mode AND NOT rst_n`` is formed once in a gate that
       synthesis keeps, and each domain's reset is that gate's output OR its
       clocked reset while ``test_mode`` is low, so that with ``test_mode``
       held low ``rst_n`` reaches no functional reset. Written as a
       multiplexer, the choice was mapped to a gate whose redundant third
       term joined ``rst_n`` to the core reset (crossings check, run top-17).
     - ``test=testmode``, capture cycle in the scan shift simulation,
       crossings check (run top-18)
   * - L1
     - The crossbar had one stage between its input registers and the output
       registers beside the egress FIFOs, and the first routed top missed setup
       by 147 ps on that stage over up to 500 um. Adding a stage to the failing
       paths alone would make words of two cells meet at an output.
     - serious
     - A select register is added on every path alike, and each select still
       switches when word 0 of the new cell reaches it. Latency goes from 33
       to 34 cycles against 38.
     - ``test=backtoback``, ``test=latency`` (34 cycles), runs top-05 and
       top-06
   * - B1
     - A word on ``in_valid`` or a pulse on ``eg_credit`` in the cycle before
       ``in_ready`` or ``eg_ready`` rises, when the core reset has ended but
       the ready is still low, was taken: a link given 48 credits then held
       49, and an output given only that pulse sent a cell.
     - serious
     - Each input register takes its input only while its ready is high
       (commit ``532eda5``), as the interface says.
     - ``test=rstn``, ``test=softreset``, ``test=relock``, ``test=testmode``
   * - B2
     - ``CTRL.SOFT_RESET`` powers up at 1. Only the AXI reset cleared it, and
       that acts on ``clk_axi``, which runs only once the PLL has locked, so
       the core reset was released only after ``axi_clk`` started: it rose
       five cycles before ``in_ready``, where the interface puts it six
       cycles after.
     - serious
     - The register is cleared asynchronously by ``rst_n`` as well, as the
       relock toggle is.
     - sign-off's gate simulation, whose runs start from all ones and from
       random flop values (every bench run)
   * - H1
     - The flat check and the hand-off read-back read each level's SPEF on
       its own. 887 to 906 drivers on nets that cross a port group's edge,
       the clock entry among them, stay without parasitics, and the timer
       reads the clock at the port groups' registers 50 to 80 ps early, so
       the flat hold of every path into a port group is not known.
     - serious
     - Both levels' parts of every boundary net are joined into one SPEF of
       the plane per RC corner, for the router's and sign-off's extraction.
       The flat check, clock check and read-back read it and fail on any
       unannotated driver.
     - ``check-flat``, ``check-clocks``, ``handoff-check``, and
       ``check-flat-unjoined-fault`` on the unjoined set
   * - H2
     - The PLL's view gives ``lock`` no arc, so both lock synchronizers'
       first stages are listed as unconstrained and no report gives the
       slack of the bound from the pin. Shift mode has no bound at all.
     - serious
     - The bound stays on the pin (an input delay on an inner pin fails the
       sign-off's constraint check) in both modes, and the flat check finds
       both first stages through the lock net and reports their slack.
     - ``check-flat`` (``flow/checks/lock_bound.tcl``); run record
       "lock-bound"
   * - C1
     - Gates held open by ``test_mode``: the bench's test-mode run holds
       ``test_mode`` high with ``scan_en`` low and moves cells, and registers
       that lost their hold multiplexer would load on every edge. The port
       group has no ``test_mode`` port.
     - serious
     - Every gate's test enable is driven from ``scan_en``, at the scan
       stage of each level (the top's gates from release 1.2.1).
     - sign-off's gate simulation of the gated netlists of both levels (every
       bench run), ``check-scan``; release 1.2.1 run
   * - C2
     - The port-register balance moves registers onto a nearby leaf, the
       SRAM taps join the nearest leaf and the trunk balance walks buffers
       only, so a register or SRAM can end up under another gate or none.
     - serious
     - The balance moves a gated register's gate, never the register. SRAM
       taps take only nets driven by clock buffers. The trunk balance walks
       through gates. Each stage checks every clock sink against the gate
       that synthesis gave it.
     - ``check-clock-gates-pg``, ``check-clock-gates-fault-pg`` (a register
       moved under another gate), equivalence of the placed netlist
   * - C3
     - A regular-flavour gate built as a stage of its own takes about 66 ps
       at SS, more than the margins left to the 595 ps insertion limit, the
       225 ps partition share and the 100 ps skew.
     - serious
     - Gates are swapped into the tree's SLVT flavour at the scan stage. The
       tree builder clusters each gate's clock pin with the leaves and
       balances the branches behind gates against the rest.
     - ``check-clocks`` and sign-off's clock check at SS and FF
   * - C4
     - An arc from ``ref_clk`` to ``lock`` would time the first synchronizer
       stage against a clock-to-output delay that was never measured.
     - serious
     - No arc. The bound starts at the pin, as H2.
     - as H2
   * - C5
     - ``clk_axi`` stays low until ``pll_ready``. On its first edges the AXI
       reset's stages and the slave hold power-up values, and the soft reset
       flop loaded an unknown value and reset the core again after
       ``in_ready`` had risen (every ``in_credit`` and ``eg_valid`` unknown
       in the netlist check of release 1.1).
     - serious
     - The soft reset acts at the core reset synchronizer only while
       ``axi_live`` is high, which it is only after the AXI domain's clocked
       reset.
     - ``check-reset-x-netlist`` on both gated netlists with every gate's
       latch unknown, and ``check-reset-x-netlist-fault`` (a gate's test
       enable left floating)
   * - E1
     - Mapping 0x02C changes the address decode that feeds ``wr_error`` and
       ``rd_error``, and through them ``axi_bresp`` and ``axi_rresp``. An ECO
       of the read data alone still answers SLVERR at 0x02C, and equivalence
       fails at ``read_error`` and ``write_error``.
     - serious
     - The registers to patch are found by comparing every register's
       next-state function in the two netlists, which gives
       ``axi_rdata[15:0]``, ``read_error`` and ``write_error``.
     - sign-off's equivalence of the ECO netlist against the patched
       synthesis, and the bench's write to 0x02C answering OKAY in gate
       simulation of the ECO netlist (release 1.3: 6 of 6, 24 of 24); the
       register comparison, ``make eco-registers`` and its fault case
   * - E2
     - Only register names match between the old and new netlists, so
       copying each changed register's input cone brings the 16:1 counter
       multiplexer and the read multiplexer of 16 bits in again, about 350 to
       400 new cells with about 300 start cells removed, over the goal of 200
       added.
     - serious
     - The patch is written at the gate level. Each ``axi_rdata`` input takes
       its old value ORed with the summary bit under the 0x02C hit. That
       gives the summary at 0x02C, which reads 0 in release 1.2.1, and
       changes no other read. With the OR trees, both error decodes and the
       ``ID`` constants it comes to about 110 cells, and equivalence proves
       it.
     - the frozen check's ``cells_added`` and ``cells_removed`` against the
       ECO's goals, and equivalence
   * - E3
     - Repair after detailed routing leaves new buffers without wires. The OR
       trees add a pin to each of the 256 counter nets, so about 290 nets are
       rerouted, and the router also moves neighbouring wires and clock trunk
       wires, so hold can move on paths that the patch does not touch
       (release 1.2.1's top holds +5.5 ps at FF in shift).
     - serious
     - Repair runs inside the incremental global route, detailed placement
       runs with every start cell locked, and the changed nets' wires are
       destroyed before that route ends, followed by detailed route and fill.
       The whole design is then timed on extracted parasitics and any miss is
       repaired by the base's routed repair.
     - sign-off's routing, LVS and slack on the ECO's top, and the flat check
   * - E4
     - The frozen placement item covers start cells only and compares fill
       only under base layers, so an ``except`` entry for fill matches
       nothing, and a name that matches nothing fails the frozen check.
     - serious
     - Only removed gates are listed under ``except``. The patch removed
       none, so the table has no ``except`` list.
     - sign-off's frozen check on the ECO's top (release 1.3: 6 of 6 items,
       123 cells added, none moved)
   * - E5
     - The locked bench lists 0x02C among the unmapped offsets and expects
       SLVERR on its read and write, and it expects ``ID`` = 0x4C53_4301 in
       the AXI and test-mode runs. It already has twelve runs, the most that
       sign-off takes, so the new checks cannot go into a run of their own.
     - serious
     - The bench patch in ``eco/`` edits those expectations and puts the new
       checks into the existing runs.
     - the bench on the patched RTL, and sign-off's design and bench checks
       on the ECO's configuration
   * - A1
     - The slave's ready and valid flops power up at 1, the AXI reset's
       stages at 01 and the divider's chain at all ones. ``clk_axi`` gives
       fewer than three edges before ``rst_n`` rises, so the readies are high
       while ``rst_n`` is low, a read presented early is accepted on the first
       ``axi_clk`` edge after the release and then lost to the clocked AXI
       reset, and a write to ``PLL_CFG`` gets no B response.
     - serious
     - The five ready and valid outputs, the three handshakes and write
       execution are qualified by ``axi_live``, which ``rst_n`` clears
       asynchronously and which rises only after the AXI domain's clocked
       reset.
     - ``check-axi-powerup`` (with that power-up state, a read and a write
       presented before the release) and ``check-reset-x``, which fails on an
       unknown or high AXI ready or valid output while the AXI domain is in
       reset; each with a fault case on a slave without the qualification
   * - A2
     - ``rst_axi_n`` falls inside the setup window of the ``clk_axi`` edge at
       which a write to ``PLL_CFG`` executes. ``axi_live`` was cleared
       asynchronously by ``rst_n``, ``pll_ready`` and ``rst_axi_n``, so the
       load enable of ``PLL_CFG`` and the relock toggle, which only ``rst_n``
       resets, changed inside their window, and REFDIV or FBDIV could keep a
       mix of the old and new settings.
     - serious
     - ``axi_live`` is cleared asynchronously by ``rst_n`` alone, and
       ``rst_axi_n`` and ``pll_ready`` reach it through the clocked AXI reset.
       The crossing entries name their destinations.
     - sign-off's crossing check, which fails on release 1.2.1's top with the
       narrowed entries (``rst_axi_n`` and ``pll_ready`` to the flag)
   * - A3
     - The top's constraints derated the register files and the PLL by 10%
       but the port groups' SRAMs only by the global 5%, so the flat check
       and the hand-off constraints timed each SRAM's clock-to-output arc
       about 11 ps short each way.
     - minor
     - The top's constraints derate ``fakeram_256x128`` by 10% where its
       instances are linked, which is only in the flat sessions and the
       hand-off.
     - the flat check, which reports each SRAM's derate and fails without it
       (``check-flat-derate-fault``)
   * - A4
     - A relock write's B (or the R of a read accepted before it) is held with
       the ready low when ``rst_axi_n`` falls, and the master raises the ready
       before the next ``axi_clk`` edge, which AXI allows during its reset.
       ``axi_live`` stayed high until the second ``clk_axi`` edge, so the slave
       took the handshake at the first, the relock toggle loaded at the second,
       and the plane relocked and lost its cells.
     - serious
     - ``axi_live`` also needs the AXI reset's first stage low, so it falls at
       the first ``clk_axi`` edge after the reset passes the synchronizer, one
       edge before the slave's own reset.
     - ``test=axireset`` (B or R held, the fall at six phases of ``axi_clk``,
       then one relock that must happen)
   * - A5
     - The PLL runs at 400 MHz and a relock or ``rst_n`` moves it to 850 or
       1,200 MHz while its output is high. The simulation model took the low
       time as the new period less the old high time, which wrapped, and
       ``link_clk`` stopped for about 4.3 ms.
     - serious
     - The model takes both phases of an output cycle from one period value.
     - ``test=relock`` (relocks from 400 MHz to 850 and 1,200 MHz, with the
       change on an edge and inside the high phase) and ``test=rstn``
       (``rst_n`` in the high phase at 400 MHz)
   * - T1
     - ``rst_n`` falls with cells in every queue and rises again.
     - reset
     - Outputs are low in reset, the readies, first credit, ``axi_clk`` and
       AXI readies come at the counts of the interface, a read in the first
       ``axi_clk`` cycle returns the reset value, and queued cells go out on
       the first credit.
     - ``test=rstn``
   * - T2
     - ``rst_axi_n`` alone falls during traffic.
     - reset
     - A read in the first cycle after release is taken, the AXI readies rise
       at the fifth ``axi_clk`` edge, registers other than ``PLL_CFG`` read
       their defaults, no cell is lost and the drop counts are kept.
     - ``test=axireset``
   * - T3
     - ``CTRL.SOFT_RESET`` is written during traffic.
     - reset
     - ``in_ready`` rises five edges after the write's response and the first
       credit one edge later; a read on the first ``axi_clk`` cycle after the
       response is answered, and each link gets 48 credits in a row.
     - ``test=softreset``
   * - T4
     - A relock resets the AXI slave while a read is issued.
     - reset
     - The read is taken when the readies rise, at ``link_clk`` edge 14, and
       one credit given across the relock carries exactly one cell.
     - ``test=relock``
   * - T5
     - ``rst_n`` pulses with ``test_mode`` high while cells are in flight.
     - reset
     - Cells in flight are cut, the readies rise at ``test_clk`` edge 1, a
       read returns the reset value, and the queues drain with every credit
       back.
     - ``test=testmode``

The review of the release 1.3 plan also raised three lesser points. The base rebuilt from the
frozen files must be shown equal to top-30 before the ECO runs, and ``make eco-base`` compares
the MD5 of its final DEF with top-30's. Registers are matched between the two netlists
without the cell-type suffix that synthesis appends, because the suffix differs between
builds, and a register that is not matched fails equivalence. The base's routed repair is
already the stage ``eco`` (``flow/top/eco.tcl``, ``6_eco.odb``, ``make eco-top``), so the
functional ECO has a stage name and a build folder of its own (``build/louvar_sch_eco``).
