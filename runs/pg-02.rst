pg-02: first routed and finished port group
===========================================

With the middle SRAMs 1.08 um apart, the partition routed clean and went on to fill,
extraction, GDS and abstract views. We then ran the whole sign-off on it, on a draft of the
design file, to see which checks the layout passes.

The router and its checker found no violation, global routing had no overflow, and timing
met at every stage. The finish stage read +189.8 ps of setup slack at SS and +7.9 ps of
hold slack at FF, but it had not read the extracted parasitics back (fixed in pg-04).
Sign-off extracts its own. Its ``slack`` check passed all 36 items with 170 ps of setup and
12.6 ps of hold slack, and ``placement``, ``grid``, ``macros``, ``routing``, ``drc``,
``lvs``, ``electrical``, ``corners``, ``equiv`` and ``crossings`` passed too.

One layout check failed::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 72.64 ps (at most 60), g_port[1].u_port.u_queues.count_q[15][2]$_SDFFE_PP0P_/CLK; 63 of 5114 pins over

The 63 pins sit on the four leaves of the tree that we had also given the SRAMs' clock
pins. Each such leaf buffer then drove an SRAM pin at the end of a long wire on top of its
flops, and its edges slowed. We now join each SRAM's clock one level higher, to the input
net of the nearest leaf buffer, which is driven by a BUFx12. That also clocks the SRAMs about
one buffer earlier than the flops, which leaves more room for the SRAM's long hold time at
its inputs.

====================  ========  ========  ========  =======  ========  ======
Stage                 WNS (ps)  TNS (ps)  Hold      Cells    Overflow  DRC
====================  ========  ========  ========  =======  ========  ======
placement             +111.7    0         -26.3     24,309
clock tree            +4.8      0         +10.0     28,426
routing               +65.9     0         +10.0     29,019   0         0
finish, no wires      +189.8    0         +7.9      29,019   0         0
sign-off              +170      0         +12.6
====================  ========  ========  ========  =======  ========  ======

The clock tree took 201.0 to 211.1 ps from the ``clk`` pin to the flops, and SLVT cells,
all of them clock buffers, made up 1.1% of the cells.

The checks that need the partition's bench (mutants, gatesim, power and so ir) could not
run, because the unit bench reaches inside the design. ``rtl`` failed on 384 queue
registers, because the RTL of the queues had changed after this layout was made. Both are
outside the layout and are taken up in the next run.
