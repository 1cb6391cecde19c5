Release 1.3.3
=============

Release 1.3.3 mends two kinds of layout fault in release 1.3.2 that sign-off's DRC did not
report, and lays both levels out again from RTL with the same RTL and constraints (runs pg-10
and top-35). The release was run on commit ``9722e51``, from a fresh clone of the repository
beside the project's checkout (so that sign-off's lock check compares), with an empty build
folder linked under /var/cache, at four threads (``THREADS=4``)::

    make finish-pg finish-top
    make handoff
    make signoff SIGNOFF_FLAGS=--record
    make handoff-check
    make handoff-check-fault

Each make ran alone in the build folder. Beside the run, reading the clone's build and writing
into folders of their own, sign-off's DRC alone ran once more on the top with ``--seed 1``
(06:42 to 07:33, beside the hand-off and both sign-offs) and the hold-buffer groups were
measured (during the top's sign-off); the routing margin was measured after the run.

=============================================  ========  ========  ==========
Stage                                          start     end       minutes
=============================================  ========  ========  ==========
both levels, synthesis to GDS                  06:36:14  06:41:05  4.9
hand-off views (make handoff)                  06:41:05  06:52:56  11.9
sign-off of louvar_pg                          06:52:56  07:07:18  14.4
sign-off of louvar_sch                         07:07:18  08:01:43  54.4
own checks (rest of make signoff)              08:01:43  08:40:01  38.3
hand-off read-back (make handoff-check)        08:40:01  08:53:07  13.1
read-back fault (make handoff-check-fault)     08:53:07  08:54:18  1.2
=============================================  ========  ========  ==========

The ends of the two sign-offs are their reports' times; the other times are the run script's.

The faults
----------

Sign-off's DRC reads a die of over 36 windows of 10 um in a sample of them. With ``--seed 1``
(267 of the top's 1,334 windows) it fails release 1.3.2's top, measured on the project's own
build of top-34 (final DEF MD5 ``788749d4``, equal to the release's)::

    FAIL  drc          3 of 4 items passed, 2791 s
            fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (573.71, 154.26) in louvar_sch; stock blocks have none

A VDD strap on M5 runs 8 nm east of ``u_pg3``. The grid generator cut it beside the partition
and trimmed it back to its last via, so its M5 started flush with the V5 cut at the M6 strap,
and that M6 strap ended flush with the same cut: neither metal enclosed the cut on two opposite
sides (rules V5.M5.EN.1 and, by the design rule manual's section 3.15, the same for M6, which
the deck does not check). A check of every supply cut of V3 to V8 on both metals, written into
the power grid stage, finds this one cut and no other at either level.

The deck's spacing rules at short edges (LISD, LIG and M1 to M3, rules S.2 to S.5: 25 nm tip to
side, 27 or 31 nm tip to tip) drop every marker that touches an edge of 36 nm or more, so they
report none of those gaps. The new own check ``make check-short-edges`` measures the rules on
every facing pair of edges of the whole die. On release 1.3.2's layouts (pg-09 and top-34,
rebuilt byte for byte)::

    louvar_pg   M3.S.2  954 gaps of 21.0 nm
    louvar_sch  M3.S.2  5,569 gaps of 21.0 nm (1,753 in the top's own wiring, 954 in each copy)

Every one is the vertical edge, 34 nm long, of an M3 pad that a stack from the M2 rails to the
M5 straps leaves (the M3 part of VIA34), with an M3 signal wire 21 nm beside it; the technology
LEF lets the router keep 18 nm from any edge of 25 nm or more. No other rule has a gap.

The mends
---------

Commit ``385f6d1`` changes only the power grid and finish stages of both levels
(``flow/common/pdn_shapes.tcl``):

* every supply pad on M3 of 36 nm or less is drawn 38 nm tall about its centre, so that all its
  edges are over 36 nm and the side-to-side rule M3.S.1 (18 nm) holds beside it: 6,713 pads in
  the port group and 32,453 at the top;
* with taller pads alone, a first layout of each level put 22 wire tips in the port group and
  124 over the plane 24 nm in front of a pad's 90 nm edge, because the technology LEF asks only
  18 nm of a tip that faces a side. Routing obstructions 7 nm deep along each pad's top and
  bottom edges keep tips 25 nm away; the finish stages remove them and fail unless they come in
  pairs (13,426 in the port group, 64,906 at the top);
* every supply cut of V3 to V8 lacking its enclosure on two opposite sides gets its metal drawn
  11 nm past it (20 nm for V8) along the layer's direction, and the stage fails if a cut still
  lacks it. At the top that is the one cut above, on M5 and on M6.

The port group's placement and clock tree are unchanged (the components of its placed and
clock-tree DEF equal pg-09's); its routing differs around the pads. The port group's timing
views changed by fractions of a picosecond, and the top's synthesis, which reads them, gave
another netlist, so the top was placed anew (top-35). Both levels' global routes end without
overflow, and detailed routing with no violation (final DEF MD5 ``73b78397`` and ``3be62e3d``;
the port group's equals the project's own build of the mends).

After the mends::

    louvar_pg   SHORT EDGE GAPS PASS: no gap under its rule's value
    louvar_sch  SHORT EDGE GAPS PASS: no gap under its rule's value

and sign-off's DRC with ``--seed 1`` on the release's top::

    PASS  drc          3 of 3 items passed, 2574 s
            note: the deck ran on 267 of the die's 1334 windows; --seed draws others

Sign-off
--------

Both levels passed. The last lines of each report::

    SIGNOFF PASS louvar_pg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS louvar_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts are in ``runs/signoff/louvar_pg.txt`` and ``runs/signoff/louvar_sch.txt``, and
the recorded figures in ``runs/signoff.csv``. The top's DRC ran on 267 of its 1,334 windows in
3,257 s (the port group's on 36 of 180), and found nothing outside the rules that stock blocks
break too. The bench, coverage (99.7% of lines, 99.6% of branches at the top), mutants (the
same survivors as in release 1.3.2: 5, 30, 98, 100 and 103 in the port group, 102 at the top),
gate simulation (24 of 24), crossings, equivalence and ``rtl`` checks passed as before.

=============================================  ==================  ==================
Figure (sign-off unless named)                 release 1.3.2       release 1.3.3
=============================================  ==================  ==================
setup at SS, partition and top (ps)            +175.1 and +176.2   +169.6 and +119.6
hold at SS, partition and top (ps)             +43.8 and +30.9     +43.2 and +31.3
hold at FF, partition, top func and shift (ps) +11.2, +9.2, +9.2   +11.4, +9.1, +9.1
port-register skew of the partition (ps)       24.7                23.9
cells synthesized, top                         21,132              21,280
cells after routing, partition and top         18,936 and 38,988   18,935 and 39,793
routed wire, partition and top (mm)            119.6 and 377.2     119.6 and 380.9
static IR drop, VDD, VSS and VDDA (%)          1.49, 2.36, 1.40    1.51, 2.36, 1.40
power of the plane, TT, workload (mW)          198.82              198.61
hold buffers at FF, partition and top          1,151 and 2,061     1,150 and 4,092
=============================================  ==================  ==================

The top's setup figure is the same path as in release 1.3.2, ``scan_in[5]`` to
``u_pg0/scan_in[5]`` in ``func``; its hold figure lies between two crossbar stage registers
(``u_xbar.stage_data[509]`` to ``[505]``) on the scan path.

Own checks
----------

Every own check passed (``make signoff`` ended with status 0), each fault case failing as it
must, the new ``check-short-edges`` and ``check-short-edges-fault`` among them. The clock
check::

    FIGURE insertion_max_clk_core_ps 532.6
    FIGURE insertion_min_clk_core_ps 444.4
    FIGURE insertion_max_clk_axi_ps 506.8
    FIGURE insertion_min_clk_axi_ps 497.6
    FIGURE clock_skew_ps 88.2
      earliest g_egress[9].u_egress.u_fifo.u_macro/rclk, latest u_xbar.stage_data[189]$_DFF_P_/CLK
    FIGURE port_skew_SS_ps 19.5
    FIGURE port_skew_FF_ps 16.2
    CHECK CLOCKS PASS

The top's share to the partition pins is 328.0 to 333.4 ps (370) and the partitions' own 143.4
to 190.6 ps (225). The flat check on the joined SPEF gave setup +183.2 ps at SS, hold +31.3 ps
at SS and +9.1 ps at FF, in both modes; every port group of every copy met, the least +25.5 ps
(hold of ``u_pg0``'s departure at FF). The lock bound leaves 1,110.0 ps at SS at the
sequencer's synchronizer and 1,113.1 ps at the status synchronizer. The drop counters' read
path: setup +499.3 ps at SS, hold +30.9 ps at FF. The gates' enables: setup +301.3 ps at SS,
hold +123.2 ps at SS and +57.5 ps at FF, over 2,260 enables (the top's gate copies by place
are 14, one fewer than in top-34). The power-up and reset checks passed as in release 1.3.2
(readies up at ``link_clk`` edge 14; no control output unknown).

The plane's clock and register power is 17.35 mW (4 x 2.68 in the port groups and 6.64 at the
top), 37.5% under release 1.1's 27.75 mW.

Hold buffers and routing margin
-------------------------------

Measured on the clone's build after the run. The top's hold buffers at FF by group
(``scripts/hold_groups.tcl`` on the final DEF with ``7_final_FF.spef``)::

    group            top-34   top-35
    crossings           174      341
    scan                226      259
    register files      757    2,101
    AXI inputs           62       95
    link ports          400      734
    partition to top    360      471
    other                82       91
    total             2,061    4,092

Most of the rise is at the register files' inputs: in top-35 the clock tree stage left 1 of
the 32 file clock pins on its own branch and hung 24 one level up and 7 two, 36.8 to 83.1 ps
ahead of the latest top register (top-34: 16 and 16, 51.7 to 84.5 ps), so the files are clocked later against the egress registers
that write them, and their 50 ps hold time at FF is paid in delay cells. The top was placed
anew because its synthesis changed with the port group's views, and the other groups moved
with the new placement and tree; that was not traced further. The count is over the bar of
2,500 that the specification sets for the top (see the README's Open list).

``make margin-top`` on the clock-tree database, first route with 0, 5 and 10% less capacity on
every layer: 0, 2 and 4 edges over (top-34: 0, 1 and 15), at x = 282.7 to 396.1 um in the band
above the port groups.

Hand-off
--------

``make handoff`` wrote 28 files and the manifest, which names pg-10 and top-35 at commit
``9722e51``, and the read-back passed::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      190.5   +7.3      183.2   +0.0    183.2  equal
    func   SS     hold        31.3   +0.0       31.3   +0.0     31.3  equal
    func   FF     hold         9.1   +0.0        9.1   +0.0      9.1  equal
    shift  SS     setup     1111.3   +1.3     1110.0   +0.0   1110.0  equal
    shift  SS     hold        31.3   +0.0       31.3   +0.0     31.3  equal
    shift  FF     hold         9.1   +0.0        9.1   +0.0      9.1  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics
    HANDOFF READ-BACK FAULT PASS: the read-back fails constraints without clk_axi
    HANDOFF READ-BACK FAULT PASS: the comparison fails a log with a name that matches nothing

The hand-off views were not compared file by file with release 1.3.2's; both levels were
routed again, so every view of both levels is to be taken again.

Not run or not checked
----------------------

The kit's whole DRC deck was not run over the whole die: sign-off reads sampled windows (with
its own seed and with ``--seed 1``), the supply-cut check of the grid stage covers the
enclosures of V3 to V8 of the supply nets, and the short-edge check covers rules S.2 to S.5.
Corner-to-corner spacing (rule S.6) is left to the deck. The hold-buffer rise was not mended.

The top's synthesis waits for the port group's views but is not redone when their content
changes. The project's own build of the mends showed it: its top was synthesized from the
views of the first trial (taller pads without keep-outs) and differs from the release's top
(final DEF MD5 ``4e91cb86`` against ``3be62e3d``; 3,165 hold buffers). A build from an empty
folder, as the release run and CI make, is not affected.
