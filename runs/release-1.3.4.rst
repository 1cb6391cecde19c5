Release 1.3.4
=============

Release 1.3.4 brings the top's hold buffers back under the bar of 2,500 by a change of the
clock tree stage's register file lead step (run record "top-36"), and adds an own check of both
levels' hold buffers against their bars. The RTL, constraints and the port group's flow are
those of release 1.3.3. The release was run on commit ``c01a2fa``, from a fresh clone of the
repository beside the project's checkout (so that sign-off's lock check compares), with an
empty build folder linked under /var/cache, at four threads (``THREADS=4``)::

    make finish-pg finish-top
    make handoff
    make signoff SIGNOFF_FLAGS=--record
    make handoff-check
    make handoff-check-fault

Each make ran alone in the build folder. Beside the run, in folders of their own, a sign-off
run of the trial layout top-36d was finishing (until 16:27), the shift-mode hold path below
was timed twice in sessions of its own (16:40), and sign-off's DRC alone ran once more on the
release's top with ``--seed 1`` (from 17:21, during the own checks).

=============================================  ========  ========  ==========
Stage                                          start     end       minutes
=============================================  ========  ========  ==========
both levels, synthesis to GDS                  15:54:23  15:58:58  4.6
hand-off views (make handoff)                  15:58:58  16:10:07  11.2
sign-off of louvar_pg                          16:10:07  16:26:05  16.0
sign-off of louvar_sch                         16:26:05  17:20:20  54.3
own checks (rest of make signoff)              17:20:20  18:06:15  45.9
hand-off read-back (make handoff-check)        18:06:15  18:21:46  15.5
read-back fault (make handoff-check-fault)     18:21:46  18:22:45  1.0
=============================================  ========  ========  ==========

The ends of the two sign-offs are their reports' times; the other times are the run script's. The own checks took
longer than in release 1.3.3 (38.3 minutes), with the DRC run beside them.

Layouts
-------

Both global routes of the top ended without overflow, and detailed routing with no violation.
The port group's final DEF equals release 1.3.3's (MD5 ``73b78397``), and the top's placement
equals top-35's (``4_place.def`` MD5 ``b280db86``); the top's final DEF is ``ba35c708``, equal to
the project's own build of top-36. The clock tree stage's lead step, from the stage's log::

    cts: g_egress[12].u_egress.u_fifo.u_macro/rclk hung 3 levels up through 1 delay buffers, 81.5 ps ahead of the latest top register
    cts: g_egress[6].u_egress.u_fifo.u_macro/wclk hung 3 levels up through 1 delay buffers, 20.1 ps ahead of the latest top register
    cts: register file leaves settled in 2 passes, 8 steps down and 0 up

Sign-off
--------

Both levels passed. The last lines of each report::

    SIGNOFF PASS louvar_pg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS louvar_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are in ``runs/signoff/louvar_pg.txt`` and ``runs/signoff/louvar_sch.txt``, and
the recorded figures in ``runs/signoff.csv`` (the port group's are unchanged). The top's DRC
ran on 267 of its 1,334 windows in 3,246 s, and found nothing outside the rules that stock
blocks break too. The mutants' survivors are those of release 1.3.3 (102 at the top).

=============================================  ==================  ==================
Figure (sign-off unless named)                 release 1.3.3       release 1.3.4
=============================================  ==================  ==================
setup at SS, partition and top (ps)            +169.6 and +119.6   +169.6 and +155.1
hold at SS, partition and top (ps)             +43.2 and +31.3     +43.2 and +31.5
hold at FF, partition, top func and shift (ps) +11.4, +9.1, +9.1   +11.4, +9.2, +1.5
cells after routing, partition and top         18,935 and 39,793   18,935 and 37,951
routed wire, top (mm)                          380.9               385.2
static IR drop, VDD, VSS and VDDA (%)          1.51, 2.36, 1.40    1.50, 2.36, 1.40
power of the plane, TT, workload (mW)          198.61              198.55
hold buffers, partition and top                1,150 and 4,092     1,150 and 2,233
=============================================  ==================  ==================

The top's setup figure is the same path as before, ``scan_in[5]`` to ``u_pg0/scan_in[5]`` in
``func``. The top's hold at FF in ``func`` lies between two egress registers on the scan path
(``g_egress[2].u_egress.low_word[19]`` to ``[14]``).

Hold at FF in shift
-------------------

The top's least hold slack is now in ``shift`` at FF, +1.5 ps from ``in_sop[5]`` into
``u_pg1/in_sop[1]``. In ``shift`` the ingress inputs have a least input delay of 0 from the
mean arrival of ``clk_test`` at the registers, and the flow repairs hold in ``func`` only, so
these paths keep whatever delay the ``func`` repair gave them. Timed alone on each release's
sign-off layout and SPEF at FF::

    release   mean clk_test arrival   data arrival   required   slack
    1.3.3     322.2 ps                362.5 ps       346.4 ps   +16.1 ps
    1.3.4     319.6 ps                347.5 ps       346.1 ps    +1.5 ps

Behind its input buffer the path holds one hold cell in both: an ``HB2xp67`` delay cell of
22.6 ps in top-35 and a ``BUFx2`` of 10.4 ps in top-36, whose ``func`` hold needed less. It meets
the limit, and no repair was added in this release.

Own checks
----------

Every own check passed (``make signoff`` ended with status 0), each fault case failing as it
must, the new ``check-hold-buffers`` and ``check-hold-buffers-fault`` among them::

    FIGURE hold_buffers_louvar_pg 1150
    CHECK HOLD BUFFERS PASS louvar_pg: 1150 hold buffers, at most 2824
    FIGURE hold_buffers_louvar_sch 2233
    CHECK HOLD BUFFERS PASS louvar_sch: 2233 hold buffers, at most 2500
    CHECK HOLD BUFFERS FAULT PASS: 2,501 fail, 2,500 pass, a miscounted or empty section stops the count

The clock check::

    FIGURE insertion_max_clk_core_ps 528.5
    FIGURE insertion_min_clk_core_ps 437.3
    FIGURE insertion_max_clk_axi_ps 507.7
    FIGURE insertion_min_clk_axi_ps 497.8
    FIGURE clock_skew_ps 91.3
      earliest g_egress[12].u_egress.u_fifo.u_macro/rclk, latest u_sched.request[141]$_DFF_P_/CLK
    FIGURE port_skew_SS_ps 15.0
    FIGURE port_skew_FF_ps 10.2
    CHECK CLOCKS PASS

The top's share to the partition pins is 326.1 to 328.9 ps (370) and the partitions' own 143.4
to 190.7 ps (225). The flat check on the joined SPEF gave setup +183.2 ps at SS, hold +32.7 ps
at SS and +9.6 ps at FF, in both modes; every port group of every copy met, the least +18.0 ps
(hold of ``u_pg3``'s ingress inputs at FF; +25.5 ps, ``u_pg0``'s departure, in release 1.3.3).
The lock bound leaves 1,050.6 ps at SS at the sequencer's synchronizer (1,110.0 ps before): the
routed repair now drives the wire from ``u_pll/lock`` through three buffers, 103.2 ps at SS
against 43.3 ps through one in top-35. The drop counters' read path: setup +499.2 ps at SS, hold
+31.4 ps at FF. The gates' enables: setup +318.4 ps at SS, hold +116.7 ps at SS and +51.2 ps at
FF, over 2,260 enables. The short-edge check found no gap on either level, and the power-up,
reset and scan checks passed.

The top's clock and register power, summed from sign-off's power of each instance (clock tree
buffers and gates, and registers), is 6.80 mW (2.74 clock, 4.06 registers); the same sum over
release 1.3.3's top gives 6.63 mW, where its record gives 6.64. With the port groups' 4 x 2.68
mW the plane draws 17.52 mW, 36.9% under release 1.1's 27.75 mW. The top's clock power rose by
0.17 mW with the 40 delay buffers and the files hung higher; how it splits was not traced.

Beside the run, sign-off's DRC alone on the release's top with ``--seed 1`` passed::

    PASS  drc          3 of 3 items passed, 2683 s

The hold buffers by group and the routing margin are in run record "top-36", measured on the
project's own build of the same layout.

Hand-off
--------

``make handoff`` wrote 28 files and the manifest, which names pg-10 and top-36 at commit
``c01a2fa``, and the read-back passed::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      190.5   +7.3      183.2   +0.0    183.2  equal
    func   SS     hold        31.5   -1.2       32.7   +0.0     32.7  equal
    func   FF     hold         9.2   -0.4        9.6   +0.0      9.6  equal
    shift  SS     setup     1052.4   +1.8     1050.6   +0.0   1050.6  equal
    shift  SS     hold        31.5   -1.2       32.7   +0.0     32.7  equal
    shift  FF     hold        10.0   +0.4       10.1   +0.5      9.6  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics

Against release 1.3.3's hand-off, every view of the port group is the same apart from date
stamps in its GDS, SPEF and SDC (the GDS compared record by record without the date records),
and so are the top's LEF and stub and the PLL's views. The top's GDS, netlist, SPEF, joined
SPEF, Liberty and SDC changed; its SDC names other reference registers for the port budgets.

Not run
-------

The hold buffers by group, the files' leads and the routing margin were measured on the
project's build, whose final DEFs equal the release's. The kit's whole DRC deck was not run over
the whole die. Nothing else of the release was left out.
