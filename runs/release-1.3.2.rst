Release 1.3.2
=============

Release 1.3.2 mends a fault of release 1.3.1's top and one of the PLL's simulation model
(review rows A4 and A5) and lays the top out again from RTL (run record "top-33 and top-34").
The release was run on commit ``36f9c34``, from a fresh clone of the repository beside the
project's checkout (so that sign-off's lock check compares), with an empty build folder linked
under /var/cache, at four threads (``THREADS=4``)::

    make finish-pg finish-top
    make handoff
    make signoff SIGNOFF_FLAGS=--record
    make handoff-check
    make handoff-check-fault

The run rebuilt pg-09 byte for byte (final DEF MD5 ``0f33fe2f``), and its top equals the
project's own build of top-34 (MD5 ``788749d4``). Each make ran alone in the build folder.

The hand-off manifest names each level's layout run from the committed runs table, which at
``36f9c34`` still ended with top-32, so the first hand-off (and its read-back, which passed)
named top-32. The clone was then brought to commit ``5856d9b``, which adds the rows of top-33
and top-34 and changes no input of a layout, a view or a check. A first pull stopped on
``runs/signoff.csv``, which ``--record`` had written in the clone with the same content as that
commit's, and the run script went on to write the manifest at ``36f9c34`` again and start a
read-back, which was stopped. With the file restored the pull went through, ``make handoff``
wrote only the manifest again, now naming pg-09 and top-34, and ``make handoff-check`` and
``make handoff-check-fault`` ran once more. The hand-off figures below are from that last pass.

=============================================  ========  ========  ==========
Stage                                          start     end       minutes
=============================================  ========  ========  ==========
both levels, synthesis to GDS                  06:50:21  06:54:33  4.2
hand-off views (make handoff)                  06:54:33  07:07:51  13.3
sign-off of louvar_pg                          07:07:51  07:23:27  15.6
sign-off of louvar_sch                         07:23:27  08:08:38  45.2
own checks (rest of make signoff)              08:08:38  08:40:30  31.9
hand-off read-back (make handoff-check)        08:40:30  08:53:08  12.6
read-back fault (make handoff-check-fault)     08:53:08  08:53:59  0.9
manifest again at 5856d9b (make handoff)       08:54:36  08:54:39  0.1
hand-off read-back again                       08:54:39  09:07:51  13.2
read-back fault again                          09:07:51  09:08:43  0.9
=============================================  ========  ========  ==========

The ends of the two sign-offs are their reports' times; the other times are the run script's.

An earlier release run on commit ``de296ff`` with top-33 passed both sign-offs (28 and 29
checks) but failed the own clock check with 104.5 ps of skew, which led to top-34.

Sign-off
--------

Both levels passed. The last lines of each report::

    SIGNOFF PASS louvar_pg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS louvar_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are in ``runs/signoff/louvar_pg.txt`` and ``runs/signoff/louvar_sch.txt``, and
the recorded figures in ``runs/signoff.csv``. The bench's twelve runs now hold the bus-reset
rounds and the relocks through 400 and 1,200 MHz. The top's gate simulation ran them on the
synthesized and the final netlist from three random starts and from all ones (24 of 24), its
crossing check passed with 13 of 13 items, and its equivalence and ``rtl`` checks compared the
final netlist with the RTL (6 of 6 items each, with ``scan_en`` at 0). Mutants: the port group
28 of 30 and 17 of 20 in control logic, the top 30 of 30 and 19 of 20, with the survivors of
release 1.3.1 (5, 30, 98, 100 and 103 in the port group, 102 at the top). Coverage of the top
99.7% of lines and 99.6% of branches. The top's DRC took 2,704 s of its 45 minutes.

Top (sign-off's figures, release 1.3.1 in brackets): setup +176.2 ps at SS (+158.6); hold +30.9
ps at SS (+32.4), +9.2 ps at FF in func (+10.1) and +9.2 ps at FF in shift (+9.0); 21,132 cells
synthesized (21,222), 38,988 after routing (38,049); 377.2 mm of routed wire (379.7); static
drop VDD 1.49%, VSS 2.36%, VDDA and VSSA 1.40% (the same). The setup figure's path runs from
``scan_in[5]`` to ``u_pg0/scan_in[5]`` in ``func``, and the hold figure's between two crossbar
stage registers (``u_xbar.stage_data[462]`` to ``[461]``) on the scan path. The port group's
figures are those of release 1.3.1 (+175.1 ps setup, +11.2 ps hold at FF, 22.51 mW).

Own checks
----------

Every own check passed (``make signoff`` ended with status 0), each fault case failing as it
must. The clock check, which failed on top-33::

    FIGURE insertion_max_clk_core_ps 502.5
    FIGURE insertion_min_clk_core_ps 417.8
    FIGURE insertion_max_clk_axi_ps 458.0
    FIGURE insertion_min_clk_axi_ps 452.6
    FIGURE clock_skew_ps 84.7
      earliest u_pg2/g_port[0].u_port.u_ingress.row_addr[3]$_DFFE_PP_/CLK, latest u_sched.pending[168]$_DFFE_PP_/CLK
    FIGURE port_skew_SS_ps 19.1
    FIGURE port_skew_FF_ps 10.5
    CHECK CLOCKS PASS

The top's share to the partition pins is 273.6 to 287.7 ps (370) and the partitions' own 144.2 to
192.4 ps (225). The flat check on the joined SPEF gave setup +183.9 ps at SS, hold +31.0 ps at SS
and +9.2 ps at FF, in both modes; every port group of every copy met, the least +20.7 ps (hold of
``u_pg1``'s ingress inputs at FF). Every SRAM read arc carries 1.100 late and 0.900 early in all
four sessions. The drop counters' read path into ``axi_rdata``::

    PATH func_SS drop read setup 542.8 ps from u_ctrl.u_drop.count[2][6]$_SDFFE_PP0P_/QN to u_ctrl.u_axi.axi_rdata[2]$_SDFFE_PP0P_/D
    PATH func_FF drop read hold 36.4 ps from u_ctrl.u_drop.count[9][9]$_SDFFE_PP0P_/QN to u_ctrl.u_axi.axi_rdata[0]$_SDFFE_PP0P_/SI

The lock bound leaves 1,045.6 ps at SS at the sequencer's synchronizer and 1,047.3 ps at the
status synchronizer. The gates' enables: setup +281.3 ps at SS, hold +128.1 ps at SS and +57.7
ps at FF, over 2,261 enables. The power-up and reset checks::

    CHECK AXI POWERUP PASS: read case, AXI outputs low in 23546 samples, readies up at link_clk edge 14
    CHECK AXI POWERUP PASS: write case, AXI outputs low in 23546 samples, readies up at link_clk edge 14
    CHECK AXI POWERUP FAULT PASS: an AXI slave that ignores live fails the read and the write case
    CHECK RESET X PASS: no control output unknown in 80000 samples over 4000 ns, AXI outputs low in 16307 samples of reset
    CHECK RESET X NETLIST PASS: no partition control output unknown, 2261 gates of 1 masters

The AXI readies rise at the same ``link_clk`` edge after power-up as in release 1.3.1, since
``axi_stage[0]`` is released one edge before ``axi_stage[1]``.

Power
-----

Sign-off's power at TT with the workload is 198.82 mW for the plane (198.51 in release 1.3.1):
internal 61.50, switching 5.18, leakage 2.09, clock 2.55, sequential 4.09, combinational 5.70,
macro with the four partitions 186.48 mW. The plane's clock and register power is 17.35 mW (4 x
2.68 in the port groups and 6.64 at the top), 37.5% under release 1.1's 27.75 mW.

Hold buffers and routing margin
-------------------------------

Measured on the project's build of top-34, whose final DEF equals the release run's
(run record "top-33 and top-34"): 2,061 hold buffers at FF (release 1.3.1: 2,037), of them 757
at the register file inputs (441); ``make margin-top`` leaves 0, 1 and 15 edges over capacity
at the stage and with 5% and 10% less capacity (0, 1 and 10).

Hand-off
--------

``make handoff`` wrote 28 files and the manifest, which names pg-09 and top-34 at commit
``5856d9b``, and the read-back passed::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      191.0   +7.1      183.9   +0.0    183.9  equal
    func   SS     hold        30.9   -0.1       31.0   +0.0     31.0  equal
    func   FF     hold         9.2   +0.0        9.2   +0.0      9.2  equal
    shift  SS     setup     1048.8   +3.2     1045.6   +0.0   1045.6  equal
    shift  SS     hold        30.9   -0.1       31.0   +0.0     31.0  equal
    shift  FF     hold         9.2   +0.0        9.2   +0.0      9.2  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics
    HANDOFF READ-BACK FAULT PASS: the read-back fails constraints without clk_axi
    HANDOFF READ-BACK FAULT PASS: the comparison fails a log with a name that matches nothing

The first pass at ``36f9c34`` gave the same table.

Against release 1.3.1's hand-off (built at commit ``a62b905`` in a scratch copy of top-32 for
the comparison), every view of ``louvar_pg`` is unchanged (its LEF, netlist and Liberty byte for
byte, its GDS, SPEF and SDC but for their date stamps), and so are the top's LEF and stub and
the PLL's stub, LEF and Liberty views, byte for byte. The PLL's simulation model holds the mend
of review row A5. The top's GDS, netlist, SPEF, joined SPEF, Liberty views and SDC changed with
the new layout. The stand-alone SDC's port budgets now count from another reference register
(for the AXI inputs ``u_ctrl.u_axi.rd_addr[6]``, where release 1.3.1 had
``u_ctrl.u_regs.drop_clear[14]``).

Not run or not checked
----------------------

The release was run once for top-34, with the hand-off written and read back twice as above.
The hold-buffer groups and the routing margin were measured on the project's build. The
four-state reset check still releases ``rst_n`` before the PLL model first locks (see the
README's Open list).
