Release 1.2.1
=============

The release was run once, on commit ``8cb96bb``, from a fresh clone of the repository beside
the project's checkout (so that sign-off's lock check compares), with an empty build folder
linked under /var/cache, at four threads (``THREADS=4``)::

    make finish-pg finish-top
    make signoff SIGNOFF_FLAGS=--record
    make handoff
    make handoff-check
    make handoff-check-fault

``make handoff`` was started beside ``make signoff`` once the top's sign-off had written its
extraction, and the two read-back targets after ``make signoff`` had ended. The run rebuilt
the layouts of pg-09 and top-30 byte for byte: the final DEF of the port group is that of
release 1.2 (MD5 ``0f33fe2f``), and the top's that of the project's own build of top-30 (MD5
``0fa5ba6b``).

=============================================  ========  ========  ==========
Stage                                          start     end       minutes
=============================================  ========  ========  ==========
both levels, synthesis to GDS                  00:41:16  00:44:11  2.9
sign-off of louvar_pg                          00:44:11  00:56:30  12.3
hand-off views (make handoff), beside it       00:59:41  01:09:07  9.4
sign-off of louvar_sch                         00:56:30  01:43:47  47.3
own checks (rest of make signoff)              01:43:47  02:10:10  26.4
hand-off read-back (make handoff-check)        02:10:10  02:24:27  14.3
read-back fault (make handoff-check-fault)     02:24:27  02:25:25  1.0
=============================================  ========  ========  ==========

The ends of the two sign-offs are their reports' times; the other times are the run script's.

Sign-off
--------

Both levels passed. The last lines of each report::

    SIGNOFF PASS louvar_pg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS louvar_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts of both reports are in ``runs/signoff/louvar_pg.txt`` and
``runs/signoff/louvar_sch.txt``, and the recorded figures in ``runs/signoff.csv``. The top's
DRC took 2,828 s of its 47 minutes. The top's equivalence check compared the gated netlist,
with its 18 gate copies, to the RTL with ``scan_en`` at 0 (6 of 6 items), and its gate
simulation ran the testbench's runs on the gated netlists (24 of 24).

Top (sign-off's figures): setup +177.9 ps at SS; hold +31.6 ps at SS, +9.4 ps at FF in func
and +5.5 ps at FF in shift; 21,089 cells synthesized, 39,424 after routing; 372.0 mm of routed
wire; static drop VDD 1.49%, VSS 2.36%, VDDA and VSSA 1.40%. The port group's
figures are those of release 1.2 (+175.1 ps setup, +11.2 ps hold at FF, 22.51 mW).

Mutants: the port group caught 28 of 30 and 17 of 20 in control logic, the top 30 of 30 and
19 of 20, the same survivors as in release 1.2 (5, 30, 98, 100 and 103 in the port group, 102
at the top; see the README's Mutants).

Power
-----

Sign-off's power at TT with the workload, release 1.2 against 1.2.1 (mW):

======================  ==================  ==================
Figure                  release 1.2 top     release 1.2.1 top
======================  ==================  ==================
total (plane)           199.1               198.95
internal                61.78               61.65
switching               5.19                5.16
leakage                 2.09                2.10
clock                   2.43                2.70
sequential              4.58                4.08
combinational           5.61                5.69
macro (partitions)      186.48              186.48
======================  ==================  ==================

Each partition draws 22.51 mW as in release 1.2 (clock 1.47, sequential 1.21). The plane's
clock and register power, four partitions and the top, is 17.50 mW against 27.75 mW in
release 1.1, 36.9% less (17.72 mW, 36.1%, in release 1.2). Against release 1.2 the top's
register power fell by 0.50 mW and its clock power rose by 0.27 mW; the plane draws 0.15 mW
less.

Hold buffers
------------

``scripts/hold_groups.tcl`` on the release's final top at FF (with ``7_final_FF.spef``)::

    register files     428   (release 1.2: 652)
    scan               373   (223)
    link ports         428   (445)
    partition to top   692   (614)
    crossings          197   (124)
    AXI inputs          89   (91)
    other              112   (72)
    total            2,319   (2,221)

The port group holds 1,151, as in release 1.2. The causes of the changes by group (scan +150,
crossings +73, partition to top +78, register files -224) were not traced.

Routing margin
--------------

``make margin-top`` on the top's clock-tree database (identical to the release's) routed the
stage's first route again with the stage's capacity and with 5% and 10% less on every layer::

    case   adjustment overflow   tracks grid_edges  in_band  layer peak_pct  above_um full_edges
    stage      0.2500        0        0          0        0     M4     63.3      3.34        815
    cut5       0.2875        3        3          3        3     M6     71.4      3.34       2761
    cut10      0.3250        6        6          6        6     M6     70.4      3.34       4455

Release 1.2 (top-26, same settings as top-28) gave 0, 0 and 1 edge. The edges over capacity
with less capacity lie at x = 293 to 315 um, y = 168 to 190 um, around the crossbar's
multiplexers in the middle of the band, not in the lowest rows. The stage's own routes had no
overflow at the first route or after the repairs.

Own checks
----------

Every own check of ``make signoff`` passed (repeated lines left out)::

    CHECK FLAT TIMING PASS
    CHECK FLAT FAULT PASS: the flat check fails a 900 ps core clock
    CHECK FLAT UNJOINED FAULT PASS: the flat check fails the unjoined parasitics at SS FF
    CHECK LOCK FAULT PASS: constraints without the lock bound fail
    CHECK GATES FAULT PASS: the gates' enables fail an 850 ps core clock
    CHECK CLOCKS PASS
    CHECK SLVT PASS: 2.70% of cells are SLVT, limit 35%
    CHECK PARTITIONS PASS
    CHECK RESET X PASS: no control output unknown in 80000 samples over 4000 ns
    CHECK SCAN PASS: 8 chains deliver after their lengths, before and after capture
    CHECK VDDA PASS: 1.40% drop on VDDA, limit 2%
    CHECK POWER SOURCES PASS
    CHECK POWER SOURCES FAULT PASS: a moved feed point fails
    CHECK RESET X NETLIST PASS: no partition control output unknown, 2264 gates of 1 masters
    CHECK RESET X NETLIST FAULT PASS: a gate with a floating test enable fails

The flat sessions read one joined SPEF of the plane per corner and left no driver without
parasitics. Flat setup is +183.9 ps at SS, and hold +31.5 ps at SS and +10.1 ps at FF in both
modes; every port group of every copy met its budgets, the least +17.3 ps (departure of
``u_pg3``, hold at FF). The lock bound has +1,074.2 ps at SS at the first synchronizer stage.
The enables of all 2,264 gates (544 in each partition, 70 at the top and 18 copies) have setup
+309.9 ps at SS and hold +128.1 ps at SS and +57.7 ps at FF, in both modes. ``clk_core``
reaches its sinks at 463.3 to 543.5 ps at SS and ``clk_axi`` at 519.2 to 524.4 ps, with
80.3 ps of skew; the ``clk`` pins of the copies at 319.1 to 331.9 ps, and the partitions'
sinks 144.3 to 192.6 ps after them; the port registers stay within 16.6 ps of their
interface's mean at SS and 10.5 ps at FF. In ``func`` the timer lists four unconstrained
endpoints: the two forwarded clock outputs and the first stages of the two ``lock``
synchronizers (run record "lock-bound").

Hand-off
--------

``make handoff`` wrote the views, with the joined SPEF of the plane at SS, TT and FF, and the
manifest. The read-back timed the plane from the hand-off files alone::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      191.0   +7.1      183.9   +0.0    183.9  equal
    func   SS     hold        31.6   +0.1       31.5   +0.0     31.5  equal
    func   FF     hold        10.0   -0.1       10.1   +0.0     10.1  equal
    shift  SS     setup     1075.7   +1.5     1074.2   +0.0   1074.2  equal
    shift  SS     hold        31.6   +0.1       31.5   +0.0     31.5  equal
    shift  FF     hold        10.0   -0.1       10.1   +0.0     10.1  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics
    HANDOFF READ-BACK FAULT PASS: the read-back fails constraints without clk_axi

A fault of the read-back showed in this run. Each read-back session looked up the drivers of
the timer's annotation report with ``get_pins``; the unread AXI inputs (``axi_wdata[18]`` to
``[31]``, ``axi_wstrb[3]``, the two low address bits of each channel), which drive no port
buffer in this netlist, are ports, and the timer printed "pin ... not found" for each. The
session's own rule took that for a constraint that matches nothing and stopped with an error,
but make goes on past the read-back sessions, and the comparison, which reads only the
sessions' figures and verdicts, passed. The figures were not touched: such a driver has no load
and is not counted either way. Commit ``1c7857e`` looks the drivers up as pins, then ports,
and makes the comparison fail on any such warning in a session's log, which
``make handoff-check-fault`` now shows on a copy of the logs with one warning added.
``make handoff-check`` and ``make handoff-check-fault`` were run again on the release's build
after the fix.

The first fix (``1c7857e``) passed a port to ``get_nets -of_objects``, which the timer refuses
("unsupported object type Port"); every session stopped without figures, and the comparison
failed on the missing figures, as it must (first rerun, 02:26 to 02:42). Commit ``bb70848``
takes a port's net by the port's name and stops a session on a name that is neither a pin nor
a port. The second rerun on the release's build, at ``bb70848``, 02:44:15 to 03:00:53::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      191.0   +7.1      183.9   +0.0    183.9  equal
    func   SS     hold        31.6   +0.1       31.5   +0.0     31.5  equal
    func   FF     hold        10.0   -0.1       10.1   +0.0     10.1  equal
    shift  SS     setup     1075.7   +1.5     1074.2   +0.0   1074.2  equal
    shift  SS     hold        31.6   +0.1       31.5   +0.0     31.5  equal
    shift  FF     hold        10.0   -0.1       10.1   +0.0     10.1  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics
    HANDOFF READ-BACK FAULT PASS: the read-back fails constraints without clk_axi
    HANDOFF READ-BACK FAULT PASS: the comparison fails a log with a name that matches nothing

No read-back session stopped with an error, and no log holds a warning of a name that matches
nothing. The figures equal those of the release run.

Not run
-------

The release was run once, not three times as release 1.1 was. The margin was measured on the
project's build of top-30, whose databases equal the release's (same final DEF); the hold
groups were read on the release's own build.

Releases 1.1, 1.2 and 1.2.1
---------------------------

The table that the README gave for release 1.2.1.

.. list-table:: Releases 1.1, 1.2 and 1.2.1
   :header-rows: 1
   :widths: 34 20 20 16 10

   * - figure
     - release 1.1 (pg-07, top-24)
     - release 1.2 (pg-09, top-28)
     - release 1.2.1 (pg-09, top-30)
     - target
   * - clock power, partition and top (mW)
     - 1.49 and 2.38
     - 1.47 and 2.43
     - 1.47 and 2.70
     -
   * - sequential power, partition and top (mW)
     - 3.71 and 4.56
     - 1.21 and 4.58
     - 1.21 and 4.08
     -
   * - clock plus sequential power of the plane, four partitions and the top (mW)
     - 27.75
     - 17.72 (36.1% less)
     - 17.50 (36.9% less)
     - at least 30% less
   * - internal, switching and leakage power, partition (mW)
     - 11.24, 1.70, 0.52
     - 8.72, 1.25, 0.55
     - 8.72, 1.25, 0.55
     -
   * - combinational and macro power, partition (mW)
     - 0.94, 19.32
     - 0.51, 19.32
     - 0.51, 19.32
     -
   * - power of one partition (mW)
     - 25.46
     - 22.51
     - 22.51
     -
   * - internal, switching and leakage power, top (mW)
     - 61.70, 5.26, 2.09
     - 61.78, 5.19, 2.09
     - 61.65, 5.16, 2.10
     -
   * - combinational and macro power, top (mW; macro holds the four partitions)
     - 5.67, 198.29
     - 5.61, 186.48
     - 5.69, 186.48
     -
   * - power of the plane, TT, workload (mW)
     - 210.9
     - 199.1
     - 198.95
     - below 210.9
   * - hold buffers, partition
     - 2,825 (SRAM inputs 1,689, ingress 538, scan 420, north 76, reset 50, registers 52)
     - 1,151 (725, 252, 108, 35, 5, 26)
     - 1,151 (as 1.2)
     - fewer than 2,825
   * - hold buffers, top
     - 4,694 (register files 2,893, scan 691, link ports 556, partition to top 243,
       crossings 163, AXI 95, other 53)
     - 2,221 (652, 223, 445, 614, 124, 91, 72)
     - 2,319 (428, 373, 428, 692, 197, 89, 112)
     - at most 2,500
   * - cells synthesized, partition and top
     - 20,273 and 22,012
     - 16,458 and 22,045
     - 16,458 and 21,089
     -
   * - cells after routing (sign-off), partition and top
     - 24,674 and 40,961
     - 18,936 and 39,419
     - 18,936 and 39,424
     -
   * - clock gates, partition and top
     - none
     - 544 (4,396 of 5,114 register bits) and none
     - 544 and 70, with 18 copies (1,058 of 4,788 register bits)
     -
   * - routed wire, partition and top (mm)
     - 126.8 and 374.1
     - 119.6 and 372.1
     - 119.6 and 372.0
     -
   * - top's global route, overflow at the stage's capacity, 5% and 10% less
     - 0, 0 and 4 edges
     - 0, 0 and 1 edge (top-26)
     - 0, 3 and 6 edges (top-30)
     - none at the stage's
   * - setup at SS, sign-off, partition and top (ps)
     - +170.2 and +180.0
     - +175.1 and +175.4
     - +175.1 and +177.9
     - at least 0
   * - hold at FF, sign-off, partition and top func and shift (ps)
     - +13.6, +12.0 and +6.1
     - +11.2, +9.2 and +5.1
     - +11.2, +9.4 and +5.5
     - at least 0
   * - hold at SS, sign-off, partition and top (ps)
     - +49.1 and +38.0
     - +43.8 and +29.4
     - +43.8 and +31.6
     - at least 0
   * - flat setup at SS, hold at SS and FF, both levels (ps)
     - +170.4, +38.2 and +8.5 (boundary nets without parasitics)
     - +183.9, +30.3 and +9.4 (joined parasitics)
     - +183.9, +31.5 and +10.1 (joined parasitics)
     - at least 0
   * - clock gates' enables, setup at SS, hold at SS and FF (ps)
     - no gates
     - +298.6, +128.1 and +57.7
     - +309.9, +128.1 and +57.7
     - at least 0
   * - insertion delay from the PLL, clk_core and clk_axi (ps)
     - 471.0 to 533.0 and 511.0 to 514.4
     - 437.0 to 529.7 and 514.8 to 517.6
     - 463.3 to 543.5 and 519.2 to 524.4
     - 595 and 714
   * - skew over every flop and memory clock pin (ps)
     - 62.1
     - 92.7
     - 80.3
     - at most 100

The flat figures of release 1.1 were read with each level's SPEF on its own, which left the
nets across the port groups' boundaries without parasitics; releases 1.2 and 1.2.1 read one
joined SPEF of the plane (run record "flat-join"). Hold buffers are counted by group with
``scripts/hold_groups.tcl`` at FF on the final layouts. The top's gates save 0.50 mW of its
register power and cost 0.27 mW more in its clock tree at this workload, so the plane's power
falls by 0.15 mW against release 1.2.
