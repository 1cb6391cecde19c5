Release 1.3
===========

Release 1.3 adds ``DROP_SUMMARY`` and ``ID`` revision 2 as a functional ECO of release
1.2.1's routed top. The release was run once, on commit ``e940860``, from a fresh clone of the
repository beside the project's checkout (so that sign-off's lock check compares), with an
empty build folder linked under /var/cache, at four threads (``THREADS=4``)::

    make finish-pg finish-top
    make eco-finish
    make signoff SIGNOFF_FLAGS=--record
    make handoff
    make handoff-check
    make handoff-check-fault

``make handoff`` was started beside ``make signoff`` once the ECO top's sign-off had written
its extraction, and the two read-back targets after ``make signoff`` had ended. The run
rebuilt pg-09 and top-30 byte for byte (final DEF MD5 ``0f33fe2f`` and ``0fa5ba6b``), so the
ECO's base check passed, and the ECO's final DEF equals that of the project's own build of
eco-02 (MD5 ``2e82347a``).

=============================================  ========  ========  ==========
Stage                                          start     end       minutes
=============================================  ========  ========  ==========
both levels, synthesis to GDS (base)           05:51:06  05:54:20  3.2
ECO: base check, patched synthesis, register   05:54:20  05:57:05  2.8
comparison, patch, repair step, finish
sign-off of louvar_pg                          05:57:05  06:10:16  13.2
hand-off views (make handoff), beside it       06:13:05  06:24:38  11.6
sign-off of louvar_sch_eco                     06:10:16  06:56:48  46.5
own checks (rest of make signoff)              06:56:48  07:32:49  36.0
hand-off read-back (make handoff-check)        07:32:49  07:46:25  13.6
read-back fault (make handoff-check-fault)     07:46:25  07:47:17  0.9
=============================================  ========  ========  ==========

The ends of the two sign-offs are their reports' times; the other times are the run script's.

Sign-off
--------

Both levels passed. The last lines of each report::

    SIGNOFF PASS louvar_pg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS louvar_sch_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The excerpts are in ``runs/signoff/louvar_pg.txt`` and ``runs/signoff/louvar_sch_eco.txt``,
and the recorded figures in ``runs/signoff.csv``. The ECO's configuration adds the frozen
check on release 1.2.1's final DEF and its goals to the top's checks::

    PASS  frozen       6 of 6 items passed, 128 s
    PASS  goals        5 of 5 items passed, 0 s
        cells_moved: 0 (at most 0)
        cells_added: 123 (at most 200)

    ports, pins, pin_order, outline, placement, clock_tree: 0 changes each
    cells_added=123, cells_removed=0, cells_resized=0, cells_moved=0, nets_rerouted=426

The equivalence check compared the ECO netlist with the patched synthesis (6 of 6 items, with
``scan_en`` at 0), and the ``rtl`` check compared it with the patched RTL. The gate simulation
ran the patched bench's twelve runs on the ECO netlist (24 of 24), which covers the write to
0x02C answering OKAY and the new ``ID`` on the netlist. The patched bench passed on the patched
RTL (16 of 16), with coverage 99.7% of lines and 99.6% of branches. Mutants were drawn from
the patched RTL: 30 of 30 and 19 of 20 in control logic, the survivor being mutant 102 as in
release 1.2.1. The top's DRC took 2,784 s of its 46.5 minutes.

Top (sign-off's figures, release 1.2.1 in brackets): setup +177.8 ps at SS (+177.9); hold
+31.6 ps at SS (+31.6), +9.4 ps at FF in func (+9.4) and +5.9 ps at FF in shift (+5.5); 21,211
cells synthesized from the patched RTL (21,089), 39,547 after routing (39,424); 375.1 mm of
routed wire (372.0); static drop VDD 1.49%, VSS 2.36%, VDDA and VSSA 1.40% (the same). The port
group's figures are those of release 1.2.1.

The ECO
-------

The ECO's steps in the release run (``build/louvar_sch_eco/logs``)::

    eco: 50983 start cells
    eco: 114 cells added, 0 removed
    eco: 414 nets with changed pins
    eco: 1935 fill cells removed
    eco: new cells legalized within 1.171 um of their places
    eco: wires of 300 changed nets destroyed
    check: ECO route: global route without overflow
    [INFO DRT-0199]   Number of violations = 0.
    eco: extracted SS setup 77.0 ps, hold 26.1 ps
    eco: extracted FF setup 386.1 ps, hold 5.1 ps
    eco: 0 pins over their slew, capacitance or fanout limits
    eco: no routed repair needed

The repair inside the incremental route added 9 buffers and resized 12 of the new gates. The
123 added cells lie between x = 7.9 and 74.0 um and y = 88.0 and 149.0 um, inside the west
column. The register comparison found exactly the 18 expected registers, with no output or
macro input changed, and both its fault case and the base check's passed in ``make signoff``.

Own checks and the new read path
--------------------------------

Every own check passed on the ECO's layout (``make signoff`` ended with status 0), each fault
case failing as it must, among them the ECO's base check with a moved cell and the register
comparison with an extra, a missing and an unpaired register. The flat check on the joined
SPEF gave setup +183.9 ps at SS and hold +31.5 ps at SS and +10.1 ps at FF, in both modes, as
in release 1.2.1; every port group met, the least +17.3 ps (departure of ``u_pg3``, FF). The
path from the drop counters to ``axi_rdata``::

    PATH func_SS drop read setup 472.3 ps from u_ctrl.u_drop.count[12][0]$_SDFFE_PP0P_/QN to u_ctrl.u_axi.axi_rdata[0]$_SDFFE_PP0P_/D
    PATH func_FF drop read hold 52.0 ps from u_ctrl.u_drop.count[0][13]$_SDFFE_PP0P_/QN to u_ctrl.u_axi.axi_rdata[13]$_SDFFE_PP0P_/D

The check's figure for the summary bits alone was added after the release commit (``35532df``)
and run on the same layout in the project's build: setup +693.7 ps at SS and hold +56.8 ps at
FF, with release 1.2.1's top failing it as it must. The same check on top-30 gives +539.8 ps
setup for the counters' old read path. The clock check gave clk_core 463.3 to 543.5 ps
(595), clk_axi 519.7 to 525.0 ps (714; 519.2 to 524.4 in release 1.2.1), skew 80.3 ps (100)
and port-register skew 16.6 ps at SS and 10.5 ps at FF (25).

Power
-----

Sign-off's power at TT with the workload is 198.95 mW for the plane, as in release 1.2.1
(internal 61.65, switching 5.16, leakage 2.10, clock 2.70, sequential 4.08, combinational 5.69,
macro with the four partitions 186.48 mW). The 123 new cells toggle only on reads of the
summary and on drops, so the workload moves no figure in the second decimal. The plane's clock
and register power stays 17.50 mW, 36.9% under release 1.1's 27.75 mW.

Hold buffers
------------

``scripts/hold_groups.tcl`` on the ECO's final top at FF (with ``7_final_FF.spef``)::

    register files     427   (release 1.2.1: 428)
    scan               373   (373)
    link ports         428   (428)
    partition to top   692   (692)
    crossings          195   (197)
    AXI inputs          88   (89)
    other              116   (112)
    total            2,319   (2,319)

The ECO added no hold buffer. The groups move because the read-data registers' paths changed,
and a buffer counts in the group of the worst path that it serves.

Hand-off
--------

``make handoff`` wrote 28 files and the manifest from the ECO's top, and the read-back
passed::

    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics
    HANDOFF READ-BACK FAULT PASS: the comparison fails a log with a name that matches nothing

Against release 1.2.1's hand-off, every view of ``louvar_pg`` is unchanged (its GDS equal by a
layout comparison in KLayout, its SPEF and SDC but for their date line, the rest byte for
byte), and so are the top's LEF and stub byte for byte and its SDC but for the date line. The
top's GDS, netlist, SPEF, joined SPEF and Liberty views changed. The manifest of the run named
top-24 and pg-07 as the layouts' runs, because the runs table's last finish rows were theirs;
commit ``35532df`` adds finish rows of pg-09, top-30 and eco-02, and the manifest was written
again from the later commit, with the run's hand-off files unchanged.

Not run or not checked
----------------------

The release was run once. The frozen check's ``cells_removed``, ``cells_resized`` and
``nets_rerouted`` are in sign-off's report and above, not in ``runs/signoff.csv``, since the
configuration names no goal for them. The top's routing margin (``make margin-top``) was not
measured again: the ECO keeps top-30's placement and its route.
