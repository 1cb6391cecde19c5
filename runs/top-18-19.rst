top-18 and top-19: test-mode reset gate, routed repair, port buffers
====================================================================

The crossings check of top-17 found ``rst_n`` at 1,022 core reset endpoints in functional
mode. The test-mode reset of each domain was written as a multiplexer, which synthesis maps
to an OA222 with a redundant third term, and that term joins ``rst_n`` to the reset even with
``test_mode`` held low. The RTL now forms ``test_mode AND NOT rst_n`` once, in a module that
synthesis keeps, and ORs it into each domain's clocked reset, so that a constant
``test_mode`` blocks ``rst_n`` at that gate (commit ``1336df5``). The bench passed all 12
runs unchanged.

top-18
------

The top was synthesized again and taken through the flow with the partition of pg-06. The
new netlist placed with 18% more wire than top-17 (HPWL 418 mm against 354 mm), and the
routed wire grew from 384 mm to 559 mm. The crossbar's stage registers sat 35 um further north,
among the register files, and global routing overflowed by 1,053 tracks, mostly on M6 in the
middle of the top band. Two trial placements from the same scan netlist (routability-driven,
and the crossbar registers held in a band between the partitions and the register files)
and one with the pg-05 views gave the same or longer wire. Synthesis of the top-17 RTL with
the new views placed at 348 mm, so the longer wire comes with the new netlist and not with the
partition. Synthesis now sees the domain resets as synchronous resets of 2,168 registers
(none before), which changes the mapping of much of the control logic; a trial that hid the
resets from it in a kept module gave the same 416 mm, so the cause inside synthesis is not
known.

The flow's own timing read -26.9 ps setup at SS and -0.8 ps hold at FF on the extracted
layout. A routed ECO stage was added after routing: it repairs on extracted parasitics, routes
the changed nets again and undoes rounds that lose. It gave +11.7 ps and +6.1 ps on its own
estimate, and +88.2 ps and +8.8 ps once the finish stage extracted the layout.

The whole sign-off of top-18 passed 23 checks, among them crossings (12 of 12), slack (48 of
48), LVS, IR and gate simulation, and failed two::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 3 ports meet logic with no buffer or pad between: axi_wdata[13], axi_wdata[8], axi_wstrb[0]
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
            note: survivor 18 (all): rtl/common/test_reset_gate.sv:15: u_ctrl.u_resets.u_test_reset.test_reset stuck at 0

The run was stopped during DRC, since both fixes change the layout or the bench. Placement's
timing repair had removed the three port buffers as buffers of no use. The placement stage now
keeps every port buffer (set_dont_touch right after the ports are buffered), and the ECO stage
keeps them too and fails if a port that had a buffer has none after the repair. The mutant
survived because ``test=testmode`` asserts ``rst_n`` before it raises ``test_mode``, so the
functional reset path had already cleared the plane. The run now also pulses ``rst_n`` with
``test_mode`` high and checks that the readies and valids fall and that a written register
reads its reset value in the first cycle after release (27 checks, four of which fail on a
copy of the RTL with the test-mode reset tied to 0).

The project's own checks on top-18 all passed, the flat timing now in OpenROAD's timer (see
the flat check in ``flow/checks.mk``): flat setup +168.6 ps at SS, hold +8.0 ps at FF in
both modes, insertion 495.0 to 574.0 ps, skew 79.0 ps, port registers within 24.0 ps (egress
at SS).

top-19
------

The top was rebuilt from placement with the port buffers held, and the ECO stage again took
the extracted layout from -93.7 ps (global-route estimate) to the finish stage's +78.8 ps
setup at SS and +10.7 ps hold at FF. The whole sign-off with ``--record`` gives::

    PASS  crossings    12 of 12 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  ir           4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS louvar_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==========  ==========
Figure                          top-17      top-19
==============================  ==========  ==========
setup slack, SS (ps)            +136.7      +160.3
hold slack, FF (ps)             +7.7        +13.2
shift hold, FF (ps)             met         +13.2
static drop VDD, VSS            1.54, 2.37  1.77, 2.38
static drop VDDA, VSSA          1.40, 1.40  1.40, 1.40
power at TT (mW)                213.6       216.3
routed wire (mm)                384         551
cells after routing             43,515      51,094
mutants caught, all             26 of 30    26 of 30
crossings                       open        pass
==============================  ==========  ==========

The project's own checks on top-19 (``make own-checks``, ``check-keepout-top`` and its planted
faults) all pass: flat setup +154.7 ps at SS and hold +11.4 ps (func) and +7.9 ps (shift) at
FF, insertion 491.7 to 561.6 ps on clk_core and 538.6 to 542.8 ps on clk_axi, skew 69.9 ps,
port registers within 17.1 ps at SS and 10.8 ps at FF, SLVT 1.04%, VDDA drop 1.40%, nearest
cell to the PLL 10.02 um with no wire over it, and all eight scan chains deliver.

Four mutants of all classes and one of the control class still survive the bench: the core reset synchronizer's first stage stuck at 1 (release one clock early), the
divider's reset value inverted (``axi_clk`` starts in the other phase), the core clock mux's
PLL input inverted, an SRAM clock inverted, and one egress FIFO write pointer bit inverted.
No run checks the exact release delay after a reset, the phase of ``axi_clk`` against
``link_clk`` after reset, or the clock edge of the memories, so these stay as known gaps of
the bench.
