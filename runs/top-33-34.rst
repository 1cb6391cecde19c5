top-33 and top-34: the top laid out again for release 1.3.2
===========================================================

Release 1.3.2 mends a fault of release 1.3.1's top (review row A4) and one of the PLL's
simulation model (review row A5). The model is a simulation view and changes no layout. The
top's mend is one more term in the AXI live flag, and we laid the top out again from RTL
rather than patching top-32, because the flow rebuilds the top in a few minutes and a new run
leaves nothing to carry forward. The port group did not change and was rebuilt as pg-09, byte
for byte (final DEF MD5 ``0f33fe2f``). Both runs used the project's build folder at four
threads, with the floorplan, settings and placement draw of top-32, and top-34 adds one
setting to the clock tree stage.

The two faults
--------------

A4, a relock that a bus reset should cancel
   In release 1.3.1 only ``rst_n`` cleared ``axi_reset_taken``, and ``axi_live`` was
   ``axi_reset_taken & ~axi_stage[1]``. After ``rst_axi_n`` fell, the flag stayed high until
   ``axi_stage[1]`` rose at the second ``clk_axi`` edge. At the first edge the slave was not yet
   reset, so it still showed ``axi_bvalid`` (or ``axi_rvalid``) and took the handshake when the
   master had raised its ready during its bus reset, which AXI allows. ``relock_go`` was then
   true, and the relock toggle loaded at the second edge with the flag still high, so the plane
   relocked and lost its cells. ``axi_live`` now also needs ``axi_stage[0]`` low (commit
   ``ea8004e``). It falls at the first ``clk_axi`` edge after the reset passes the
   synchronizer, which blocks the toggle at the second edge. The release is unchanged, since
   ``axi_stage[0]`` clears one edge before ``axi_stage[1]``. The flag's other uses (the soft
   reset into the core synchronizer, the ``PLL_CFG`` load and the slave's outputs) move one
   edge earlier in the same direction.

A5, the PLL model's stall after a large frequency step
   The model's output loop took the high time from ``period_ps`` at the start of a cycle and
   the low time as ``period_ps - high_ps`` after the high phase. When the period fell during
   the high phase below that high time (400 MHz to more than 800 MHz), the unsigned difference
   wrapped to about 2^32 ps and ``link_clk`` stopped for about 4.3 ms. Both phases now come
   from one period value per cycle (commit ``bd284bd``).

Tests before and after
----------------------

The bench gained the cases inside its existing runs, since it already has the twelve that
sign-off takes (commit ``de296ff``). They were run on the design before the mends (commit
``a62b905`` with the new bench), with each mend alone and with both:

================================================  ==========  ===========  ============  ======
Run and case                                      no mend     RTL alone    model alone   both
================================================  ==========  ===========  ============  ======
``test=axireset``, B or R held at six phases      FAIL        pass         FAIL          pass
``test=relock``, relocks through 400 and 1,200    FAIL        FAIL         pass          pass
``test=rstn``, ``rst_n`` high phase at 400 MHz    FAIL        FAIL         pass          pass
the other nine runs                               pass        pass         pass          pass
================================================  ==========  ===========  ============  ======

The first failures on the design before the mends::

    FAIL cycle 1935: output 0 cut a cell off
    FAIL cycle 1935: eg_ready[0] fell with no reset applied
    FAIL no relock after rst_axi_n fell 0.10 ns after an axi_clk edge with the relock write's response held
    FAIL PLL_STATUS unchanged after rst_axi_n fell 0.10 ns after an axi_clk edge with the relock write's response held reads 01021002 (expected 01011102 under mask ffffffff)
    FAIL relock from 400 MHz to the default: link_clk at 2.500 ns, expected 1.176 ns within 1300 ns of the relock write's response (0 stops, 1225 ns since the last edge)
    FAIL rst_n 0.2 ns after a rising edge of link_clk at 400 MHz: link_clk at 2.500 ns without a stop, last edge 20.2 ns ago

At 400 MHz the PLL's edges and the sequencer's share the reference's 10 ns grid, so in this
bench the controls change on a rising edge of ``link_clk``. The old model fails there only
because the simulator runs its clock process before the new controls arrive in that time
step. Two of the relocks therefore delay one half-cycle of ``ref_clk`` by 0.6 ns or 1.1 ns,
which puts the change inside the high phase, where the old model fails in any event order.
The model runs free of the reference once locked, so the delay moves only the sequencer.

top-33
------

The first layout met every stage's check. The global route had no overflow after the
repairs at the first route and after the routed repair, and detailed routing ended with no
violation. The router's figures: setup met at SS, hold -1.6 ps at FF after the routed repair
and +5.1 ps after the hold stage (final DEF MD5 ``b56ad62d``). Sign-off passed both levels in a
release run from a fresh clone, but the own clock check failed::

    FIGURE clock_skew_ps 104.5
      earliest g_egress[12].u_egress.u_fifo.u_macro/rclk, latest u_sched.pending[168]$_DFFE_PP_/CLK
    FAIL skew 104.5 ps, over 100 ps

The flow hangs each register file's clock leaf two levels up the tree, so that the file is
clocked ahead of the registers that write it (run record "Register file hold buffers"). The new
synthesis netlist moved the placement and the tree. Flat at SS, the files led their writers by
50 to 64 ps, as in top-32, but the scheduler's registers spread over 464.2 to 510.9 ps where
top-32 had 487.6 to 522.5 ps, so the earliest file and the latest register parted by more than
the limit:

=====================================  ==================  ==================
Clock arrival at SS, flat (ps)         top-32              top-33
=====================================  ==================  ==================
register files                         444.5 to 470.1      406.5 to 439.8
scheduler registers                    487.6 to 522.5      464.2 to 510.9
crossbar and egress registers          494.7 to 527.8      465.4 to 507.2
port group registers                   455.2 to 509.9      421.7 to 485.3
skew                                   83.3                104.5
=====================================  ==================  ==================

On placement estimates right after the tree, the span from the earliest file to the latest top
register was 79.2 ps in top-32 and 111.3 ps in top-33, so the clock tree stage sees it within
7 ps of the flat check.

top-34
------

After the lift, each file whose clock pins stand more than 85 ps ahead of the top's latest
register on placement estimates is now hung one level lower again, until it is within that or
back on its own branch (``register_file_skew``, commit ``36f9c34``). On top-33's placement this
gives back 16 levels: 16 of the 32 leaves hang one level up and 16 two. The other stages are
unchanged. The global route had no overflow after the repairs, and detailed routing ended with
no violation (final DEF MD5 ``788749d4``).

===========================================  ===============  ===============  ===============
Figure (sign-off and own checks)             top-32           top-33           top-34
===========================================  ===============  ===============  ===============
skew, flat at SS (ps)                        83.3             104.5            84.7
clk_core insertion, flat at SS (ps)          444.5 to 527.8   406.5 to 510.9   417.8 to 502.5
setup at SS, sign-off (ps)                   +158.6           +174.0           +176.2
hold at SS, FF func and FF shift (ps)        +32.4, +10.1,    +29.2, +9.4,     +30.9, +9.2,
                                             +9.0             +2.9             +9.2
cells synthesized                            21,222           21,132           21,132
cells, first placement and final DEF         32,959, 37,036   32,517, 35,960   32,517, 37,975
routed wire (mm)                             379.7            376.3            377.2
hold buffers at FF (``hold_groups.tcl``)     2,037            1,542            2,061
power at TT, workload (mW)                   198.51           198.51           198.82
===========================================  ===============  ===============  ===============

The hold buffers by group, at FF on the final DEF with ``7_final_FF.spef`` (top-32 rebuilt at
commit ``a62b905`` in a scratch folder for the comparison, byte for byte)::

    group            top-32   top-33   top-34
    crossings           121      182      174
    scan                296      203      226
    register files      441      209      757
    AXI inputs           87       75       62
    link ports          571      231      400
    partition to top    403      525      360
    other               118      117       82
    total             2,037    1,542    2,061

The files hung one level lower take 548 more hold buffers at their inputs than in top-33. The
other groups moved with the tree, and those changes were not traced.

``make margin-top`` on each clock-tree database, first route with 0, 5 and 10% less capacity on
every layer: top-32 0, 1 and 10 edges over, top-33 0, 1 and 10, top-34 0, 1 and 15, all in the
band above the port groups (top-34 at x = 299.2 to 342.0 um on M2 and M4). Sign-off's figures of
the release are in run record "Release 1.3.2".
