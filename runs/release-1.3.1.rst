Release 1.3.1
=============

Release 1.3.1 mends three faults of release 1.3's top (review rows A1 to A3) and lays the top
out again from RTL (run record "top-31 and top-32"). The release was run once, on commit
``14532f4``, from a fresh clone of the repository beside the project's checkout (so that
sign-off's lock check compares), with an empty build folder linked under /var/cache, at four
threads (``THREADS=4``)::

    make finish-pg finish-top
    make handoff
    make signoff SIGNOFF_FLAGS=--record
    make handoff-check
    make handoff-check-fault

The run rebuilt pg-09 byte for byte (final DEF MD5 ``0f33fe2f``), and its top equals the
project's own build of top-32 (MD5 ``1ce4c2ae``). ``make signoff`` was first started beside
``make handoff`` and stopped at once, because both makes wrote the same source digest
(``mv: cannot stat 'build/digest/rtl/pg/louvar_pg.sv.md5.new'``); it was started again when
``make handoff`` had ended, so the two makes never shared the build folder again.

=============================================  ========  ========  ==========
Stage                                          start     end       minutes
=============================================  ========  ========  ==========
both levels, synthesis to GDS                  00:05:39  00:09:16  3.6
hand-off views (make handoff)                  00:09:16  00:20:21  11.1
sign-off of louvar_pg                          00:20:21  00:33:50  13.5
sign-off of louvar_sch                         00:33:50  01:19:58  46.1
own checks (rest of make signoff)              01:19:58  01:52:01  32.1
hand-off read-back (make handoff-check)        01:52:01  02:03:53  11.9
read-back fault (make handoff-check-fault)     02:03:53  02:04:59  1.1
=============================================  ========  ========  ==========

The ends of the two sign-offs are their reports' times; the other times are the run script's.

Sign-off
--------

Both levels passed. The last lines of each report::

    SIGNOFF PASS louvar_pg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS louvar_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are in ``runs/signoff/louvar_pg.txt`` and ``runs/signoff/louvar_sch.txt``, and
the recorded figures in ``runs/signoff.csv``. The top's crossing check passed with the entries
that name their destinations (13 of 13 items), its gate simulation ran the testbench's twelve
runs on the synthesized and the final netlist (24 of 24), and its equivalence and ``rtl`` checks
compared the final netlist with the RTL (6 of 6 items each, with ``scan_en`` at 0). Mutants:
the port group 28 of 30 and 17 of 20 in control logic, the top 30 of 30 and 19 of 20, with the
survivors of release 1.3 (5, 30, 98, 100 and 103 in the port group, 102 at the top). Coverage of
the top 99.7% of lines and 99.6% of branches. The top's DRC took 2,760 s of its 46 minutes.

Top (sign-off's figures, release 1.3 in brackets): setup +158.6 ps at SS (+177.8); hold +32.4 ps
at SS (+31.6), +10.1 ps at FF in func (+9.4) and +9.0 ps at FF in shift (+5.9); 21,222 cells
synthesized (21,211), 38,049 after routing (39,547); 379.7 mm of routed wire (375.1); static
drop VDD 1.49%, VSS 2.36%, VDDA and VSSA 1.40% (the same). The setup figure's path runs from
``scan_in[5]`` to ``u_pg0/scan_in[5]`` in ``func``, where the scan ports keep the partitions'
own 30% budgets. The port group's figures are those of release 1.2.1 (+175.1 ps setup, +11.2 ps
hold at FF, 22.51 mW).

Own checks
----------

Every own check passed (``make signoff`` ended with status 0), each fault case failing as it
must, among them the new ones: ``check-axi-powerup-fault`` and ``check-reset-x-axi-fault`` on a
slave that ignores the live flag, and ``check-flat-derate-fault`` on constraints without the
SRAM derate. The flat check on the joined SPEF gave setup +183.9 ps at SS, hold +32.5 ps at SS
and +10.2 ps at FF, in both modes; every port group of every copy met, the least +22.7 ps (hold
of ``u_pg0``'s departure at FF). Every SRAM read arc carries 1.100 late and 0.900 early in all
four sessions. The drop counters' read path into ``axi_rdata``::

    PATH func_SS drop read setup 516.6 ps from u_ctrl.u_drop.count[10][0]$_SDFFE_PP0P_/QN to u_ctrl.u_axi.axi_rdata[0]$_SDFFE_PP0P_/D
    PATH func_FF drop read hold 51.5 ps from u_ctrl.u_drop.count[9][15]$_SDFFE_PP0P_/QN to u_ctrl.u_axi.axi_rdata[9]$_SDFFE_PP0P_/D

The lock bound leaves 1,040.2 ps at SS at the sequencer's synchronizer and 1,042.5 ps at the
status synchronizer. The gates' enables: setup +317.4 ps at SS, hold +128.1 ps at SS and +44.0
ps at FF, over 2,258 enables. The clock check gave clk_core
444.5 to 527.8 ps (595), clk_axi 499.0 to 501.7 ps (714), skew 83.3 ps (100), the top's share to
the partition pins 310.9 to 317.5 ps (370) and the partitions' 144.2 to 192.4 ps (225), and
port-register skew 15.4 ps at SS and 16.3 ps at FF (25).

The power-up check of the AXI slave (``check-axi-powerup``)::

    CHECK AXI POWERUP PASS: read case, AXI outputs low in 23546 samples, readies up at link_clk edge 14
    CHECK AXI POWERUP PASS: write case, AXI outputs low in 23546 samples, readies up at link_clk edge 14
    CHECK AXI POWERUP FAULT PASS: an AXI slave that ignores live fails the read and the write case
    CHECK RESET X PASS: no control output unknown in 80000 samples over 4000 ns, AXI outputs low in 16307 samples of reset
    CHECK RESET X AXI FAULT PASS: an AXI slave that ignores live fails

Power
-----

Sign-off's power at TT with the workload is 198.51 mW for the plane (198.95 in release 1.3):
internal 61.24, switching 5.14, leakage 2.09, clock 2.61, sequential 4.07, combinational 5.36,
macro with the four partitions 186.48 mW. The plane's clock and register power is 17.39 mW (4 x
2.68 in the port groups and 6.68 at the top), 37.3% under release 1.1's 27.75 mW.

Hold buffers
------------

``scripts/hold_groups.tcl`` on the final top at FF (with ``7_final_FF.spef``, in the project's
build of the same layout)::

    register files     441   (release 1.3: 427)
    scan               296   (373)
    link ports         571   (428)
    partition to top   403   (692)
    crossings          121   (195)
    AXI inputs          87   (88)
    other              118   (116)
    total            2,037   (2,319)

The new placement moved the counts between groups; the causes were not traced.

Routing margin
--------------

``make margin-top`` on top-32's clock-tree database, in the project's build: the first route
leaves no edge over capacity, 1 with 5% less capacity on every layer and 10 with 10% less
(top-30: 0, 3 and 6). The edges over lie at x = 304.4 and 336.9 um, y = 178 to 188 um, in the
band above the port groups, on M2, M4 and M6. The peak use of the band's busiest layer is 61.9% (the
same as top-30).

Hand-off
--------

``make handoff`` wrote 28 files and the manifest, naming pg-09 and top-32 as the layouts' runs,
and the read-back passed::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      191.0   +7.1      183.9   +0.0    183.9  equal
    func   SS     hold        32.4   -0.1       32.5   +0.0     32.5  equal
    func   FF     hold        10.1   -0.1       10.2   +0.0     10.2  equal
    shift  SS     setup     1044.4   +4.2     1040.2   +0.0   1040.2  equal
    shift  SS     hold        32.4   -0.1       32.5   +0.0     32.5  equal
    shift  FF     hold        10.1   -0.1       10.2   +0.0     10.2  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics
    HANDOFF READ-BACK FAULT PASS: the comparison fails a log with a name that matches nothing

Against release 1.3's hand-off (built at commit ``193a799`` in a scratch copy for the
comparison), every view of ``louvar_pg`` is unchanged (its LEF, netlist and Liberty byte for
byte, its GDS, SPEF and SDC but for their date stamps), and so are the top's LEF and stub and
the PLL's views, byte for byte. The top's GDS, netlist, SPEF, joined SPEF, Liberty views and
SDC changed. The top's SDC now holds the SRAM derate and the bound from ``rst_n`` to the AXI
ready and valid outputs::

    set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] -to [list [get_ports {axi_arready}] ... [get_ports {axi_wready}]] 2352.0000
    set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {*/fakeram_256x128}]
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {*/fakeram_256x128}]

Not run or not checked
----------------------

The release was run once. The hold-buffer groups and the routing margin were measured on the
project's build of top-32, whose final DEF equals the release run's. The four-state reset
check still releases ``rst_n`` before the PLL model first locks (see the README's Open list).
