pg-07: a word before in_ready rises is ignored
===============================================

The bench found that the port group took a word on ``in_valid`` in the cycle before
``in_ready`` rises (review row B1). The ingress input register now takes ``in_valid`` only
with ``in_ready`` high (commit ``532eda5``). The partition was synthesized again from that RTL
and taken through the unchanged flow on the fixed outline.

The whole sign-off of pg-07 passed 27 checks and failed two. Gate simulation failed every run
at 35 ns on a bench check that a stopped ``axi_clk`` rests low: with every register started at
one, the top's clock divider holds that value until the PLL first locks. The bench now starts
that check at the divider's first falling edge (commit ``17df07c``). The record check failed
on the bench's window, which the new reset checks moved (2,311 cycles against 2,206); the
release run records the figures again. The release run rebuilt this layout from a fresh clone
and gives the same DEF, netlist and GDS.

==============================  ========  ========
Figure                          pg-06     pg-07
==============================  ========  ========
cells after synthesis           20,106    20,273
cells placed (sign-off)         24,413    24,674
setup slack, SS (ps)            +180.8    +170.2
hold slack, FF (ps)             +13.7     +13.6
clock skew (ps)                 35.7      25.5
port skew, sign-off (ps)        26.0      17.7
clock latency, SS (ps)          204.9     173.6
utilization                     56.4%     56.3%
static IR drop                  0.16%     0.24%
power, workload (mW)            25.94     25.46
lines and branches covered      99.0%,    100%,
                                98.8%     100%
mutants caught, all             28 of 30  30 of 30
mutants caught, control         15 of 20  17 of 20
==============================  ========  ========

Sign-off's worst setup path at SS starts at the ``scan_en`` input, which is timed like the
reset with its 500 ps budget, and ends at a VOQ head register; the worst hold at FF is a
register-to-register step of the ingress row buffer with no logic between, which hold repair
padded to its margin::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: g_port[3].u_port.u_queues.head_q[12][2]$_DFFE_PP_
                                            0.1702   slack (MET)
    Startpoint: g_port[0].u_port.u_ingress.row_data[77]$_DFFE_PP_
    Endpoint: g_port[0].u_port.u_ingress.row_data[64]$_DFFE_PP_
                                            0.0136   slack (MET)

Three control mutants survive. Mutant 98 holds ``dep_valid`` high after a cell, but the
crossbar passes a port's words only in the cell time after a grant, so the extra words never
reach an output; the unit bench of the partition catches it, and sign-off does not run that
bench. Mutants 100 and 103 hold the row-pending flag at 1 or reset it to 1: the extra SRAM
writes rewrite the last written row with the data it already holds, or hit a free slot that is
fully rewritten before it is read, so nothing changes at a port.
