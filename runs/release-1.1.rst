Release 1.1
===========

The release was run three times on the same commit's layouts, each from a fresh clone of the
repository with an empty build folder, at four threads (``THREADS=4``), running::

    make finish-pg finish-top
    make signoff SIGNOFF_FLAGS=--record
    make handoff
    make handoff-check
    make handoff-check-fault

``make signoff`` builds nothing more after the first line: it writes the partition's abstract
views again, as it does on every call, and they came out byte for byte the same in each run.
Every run rebuilt the layouts of pg-07 and top-24 (the same DEF and netlists, byte for byte).

===  =========  ==========================================  ==================================================
Run  Commit     Clone                                       Result
===  =========  ==========================================  ==================================================
A    f7d329b    outside the project's folder, build folder  both levels SIGNOFF PASS (27 and 28 checks), the
                inside the clone                            lock not applicable; own checks and hand-off passed
B    940aabe    beside the project's checkout, build        both levels SIGNOFF PASS with the lock (28 and 29
                folder linked under /var/cache              checks); own checks and hand-off passed
C    a21224f    as B                                        both levels SIGNOFF PASS with the lock (28 and 29
                                                            checks); own checks and hand-off passed
===  =========  ==========================================  ==================================================

Run A's clone had no lock to compare, since sign-off looks for it beside the repository, so
run B was made from a clone beside the project's checkout, where the lock check compares and
passes. Runs A and B wrote the same ``runs/signoff.csv``, figure for figure.

Comparing the two runs' GDS showed that the stream writer's result depended on where the
build folder was: it wrote the PLL as an empty cell ``louvar_pll`` in run A, but in run B only
placed it, without defining the cell, and every port-group GDS placed ``fakeram_256x128``
without defining it, in both runs and in release 1.0. Commit ``a21224f`` defines each cell
without a layout as an empty cell of its name after the merge, and stops on any other
undefined cell; DEF and netlists are unchanged, and only the finish stages' GDS changed. Run C
signs off that GDS, and both levels passed. Release 1.1 is commit ``a21224f``, run C.

The stage times, excerpts and figures below are run A's unless they say otherwise; runs B and C gave
the same figures.

Stages
------

Times are wall-clock times of run A (UTC), taken from the run's log and the files
each stage wrote. CI and checks of the same layouts in another build folder ran on the machine
at the same time.

==========================================  ========  ========  =======
Stage                                       Start     End       Minutes
==========================================  ========  ========  =======
louvar_pg synthesis to GDS                  10:42:34  10:43:40  1.1
louvar_pg views, louvar_sch synthesis       10:43:40  10:44:00  0.3
louvar_sch floorplan, grid, scan            10:44:00  10:44:06  0.1
louvar_sch placement                        10:44:06  10:44:40  0.6
louvar_sch clock tree                       10:44:40  10:45:13  0.6
louvar_sch routing                          10:45:13  10:45:46  0.6
louvar_sch ECO                              10:45:46  10:46:09  0.4
louvar_sch finish and GDS                   10:46:09  10:46:33  0.4
louvar_pg views, then sign-off              10:46:34  11:06:17  19.7
louvar_sch sign-off                         11:06:17  12:15:25  69.1
own checks                                  12:15:25  12:39:41  24.3
hand-off views (make handoff)               11:06:34  11:23:39  17.1
hand-off read-back (make handoff-check)     11:23:39  11:47:20  23.7
read-back fault (make handoff-check-fault)  11:47:20  11:49:09  1.8
==========================================  ========  ========  =======

Runs B and C, with the same steps (start in UTC, and minutes):

==========================================  ==================  ==================
Stage                                       Run B               Run C
==========================================  ==================  ==================
both levels, synthesis to GDS               12:17:50, 4.4 min   14:09:26, 4.6 min
louvar_pg views, then sign-off              12:22:13, 17.0 min  14:14:02, 20.3 min
louvar_sch sign-off                         12:39:12, 72.2 min  14:34:18, 68.2 min
own checks                                  13:51:21, 26.8 min  15:42:31, 25.1 min
hand-off views (make handoff)               12:39:43, 16.7 min  14:34:33, 16.8 min
hand-off read-back (make handoff-check)     12:56:26, 23.7 min  14:51:18, 23.6 min
read-back fault (make handoff-check-fault)  13:20:05, 1.7 min   15:14:52, 1.8 min
==========================================  ==================  ==================

In each run ``make handoff``, ``make handoff-check`` and ``make handoff-check-fault`` were started beside
the top's sign-off, once the layouts were final; they read only the finished layouts and write
only their own folders.

The top's routing stage checked the global route twice before detailed routing, as it now
does, and both routes had no overflow::

    check: first route: global route without overflow
    check: after repair: global route without overflow


Sign-off
--------

Every run's sign-offs were whole sign-offs with ``--record``. The excerpts in ``runs/signoff/``
are those of run C and include the lock check; ``runs/signoff.csv`` holds the figures, which
were the same in every run. In run A the lock check was not applicable, as there was no lock
beside the clone. Run A's last lines:

louvar_pg::

    PASS  gatesim      24 of 24 items passed, 1024 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  drc          3 of 3 items passed, 1086 s
    PASS  mutants      2 of 2 items passed, 1154 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS louvar_pg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

louvar_sch::

    PASS  slack        48 of 48 items passed, 621 s
    PASS  routing      6 of 6 items passed, 1101 s
    PASS  clocks       13 of 13 items passed, 1232 s
    PASS  ir           4 of 4 items passed, 1409 s
    PASS  gatesim      24 of 24 items passed, 1520 s
    PASS  mutants      2 of 2 items passed, 3011 s
    PASS  drc          3 of 3 items passed, 4140 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS louvar_sch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  ==========  ==========
Figure                          louvar_pg   louvar_sch
==============================  ==========  ==========
setup slack, SS (ps)            +170.2      +180.0
hold slack, FF, func (ps)       +13.6       +12.0
hold slack, FF, shift (ps)      +13.6       +6.1
static drop, worst rail         0.24%       2.37%
power at TT (mW)                25.46       210.9
cells placed (sign-off)         24,674      40,961
cells synthesized               20,273      22,012
routed wire (mm)                126.8       374.1
mutants caught, all             30 of 30    30 of 30
mutants caught, control         17 of 20    19 of 20
lines, branches covered         100%, 100%  99.7%, 99.6%
==============================  ==========  ==========

The plane's gate simulation, which failed in release 1.0 at power-up from two of its four
starts, passed all 24 runs from all ones and three random starts on the synthesis and final
netlists, with ``CTRL.SOFT_RESET`` cleared by ``rst_n`` (review row B2). The partition's level
check read the partition's own sign-off of the same run as PASS, and the top's power counts
each port group with the 25.46 mW of that run. The drop on the core rails is that of release
1.0 (VDD 1.52%, VSS 2.37%, at most 2.5%) and on ``VDDA`` and ``VSSA`` 1.40%.

Sign-off's worst paths of the top::

    setup/func/SS     +180.0 ps  in_valid[5] to u_pg1/in_valid[1]
    hold/func/FF      +12.0 ps   u_sched.pending[131]$_DFFE_PP_/QN to u_sched.pending[129]$_DFFE_PP_/SI
    setup/shift/SS    +1565.9 ps rst_n to u_ctrl.u_drop.clear_seen[3]$_SDFF_PP0_/D
    hold/shift/FF     +6.1 ps    u_ctrl.u_regs.drop_clear[11]$_SDFF_PP0_/QN to u_ctrl.u_drop.clear_seen[11]$_SDFF_PP0_/D

Setup at the top is the ingress path from the ``in_valid`` input through its port buffer to
the partition's pin, timed against the partition's Liberty view; the partition's own worst
setup (+170.2 ps) is the bound of ``scan_en``. Hold at FF is a scan shift step between
neighbouring scheduler flops in ``func``, and in ``shift`` a path from the register block's
drop-clear flops to the drop counters with no logic between.

Mutants
~~~~~~~

The partition's three surviving control mutants are those of pg-07 (run record pg-07): 98,
the departure serializer's "more words" condition stuck at 1, which holds ``dep_valid`` high
after a cell; 100 and 103, the ingress row-pending flag stuck at 1 or reset to 1. The top's
one survivor is 102, bit 0 of an egress FIFO's write slot inverted at its register's output.
Since every reader of the bit sees it inverted, the register loads its own inverted bit and
toggles in every cycle between slot steps. Rows are written every second cycle, and after
every reset the cells reach an egress FIFO at the same phase of the 16-cycle cell time, so the
bit has the same value at every row write of a cell and each cell lands in the slot that is
read. No sequence at the plane's ports moves that phase, so the plane's bench cannot catch it.

The unit benches feed the egress port and the port group directly. ``make unit-fault``, which
CI runs, writes mutants 102 and 98 into copies of the RTL and passes only when the egress and
port-group benches fail on them; both fail::

    FAIL  egress_tb: FAIL cell 0 word 0 is 00000000, expected c5000000
    FAIL  pg_tb: FAIL cycle 548: port 0 dep_valid high outside a departure
    UNIT FAULT PASS: the unit benches fail all 2 changed copies

Sign-off's mutant check runs only the plane's bench, so its counts do not include them.
Mutants 100 and 103 change only the data an SRAM row is rewritten with, or a free slot that is
written again in full before it is read; no test at any port can see them.


Own checks
----------

In each run ``make signoff`` ran the own checks after both sign-offs had passed, and each
passed; the whole command ended with status 0. Run C's lines::

    PLL KEEPOUT PASS
    CHECK FLAT TIMING PASS
    CHECK FLAT FAULT PASS: the flat check fails a 900 ps core clock
    CHECK CLOCKS PASS
    CHECK SLVT PASS: 1.12% of cells are SLVT, limit 35%
    CHECK PARTITIONS PASS
    CHECK RESET X PASS: no control output unknown in 80000 samples over 4000 ns
    CHECK SCAN PASS: 8 chains deliver after their lengths, before and after capture
    CHECK VDDA PASS: 1.40% drop on VDDA, limit 2%
    CHECK POWER SOURCES PASS
    CHECK POWER SOURCES FAULT PASS: a moved feed point fails

with these figures::

    FIGURE flat_setup_wns_func_SS_ps 170.4    FIGURE flat_hold_wns_func_FF_ps 8.5
    FIGURE flat_setup_wns_shift_SS_ps 1553.0  FIGURE flat_hold_wns_shift_FF_ps 8.5
    FIGURE insertion_min_clk_core_ps 471.0    FIGURE insertion_max_clk_core_ps 533.0
    FIGURE insertion_min_clk_axi_ps 511.0     FIGURE insertion_max_clk_axi_ps 514.4
    FIGURE clock_skew_ps 62.1                 FIGURE port_skew_SS_ps 18.1   FIGURE port_skew_FF_ps 11.3
      u_pg0/clk at 352.8 ps, sinks 134.2 to 180.2 ps after it
      u_pg2/clk at 335.7 ps, sinks 135.3 to 181.3 ps after it
    nearest instance to the PLL: 10.02 um (halo 10.0 um); signal shapes over the PLL on M1 to M7: 0

The worst flat paths are those of top-24 (run record "top-22 to top-24"): setup inside a port
group on the credit logic behind the ingress, hold at FF on the departure bus from ``u_pg0``
to the crossbar's input registers. Every port group of every copy meets its budget; the
least flat slack of a group is +8.5 ps (departure, ``u_pg0``, hold at FF). The clock split
holds: each partition's ``clk`` pin is reached within the top's 370 ps and its sinks within
the partition's 225 ps. The floorplan check of the partition passed (utilization 54.6%
placed, channels 11.14 um).

Each of the three planted keep-out faults failed the keep-out check, as it must
(``check-keepout-fault-top``)::

    FAIL instance _23247_ lies 5.00 um from the PLL, inside the halo
    FAIL signal axi_araddr[0] runs over the PLL on M5
    FAIL VDD has a shape on M8 in the PLL keep-out
    FAIL VDDA touches the core grid on M8 at (0, 179496, 14176, 181496)


Hand-off
--------

``make handoff`` wrote 25 views and the manifest into ``build/handoff``. The manifest named
the run ``release-1.0`` for both levels, because its script took the last row of the runs
table, which the release 1.0 record had made a sign-off row. The script now takes each level's
last layout run (commit ``24daecd``), and the manifests of runs B and C name pg-07 and top-24 and
commits ``940aabe`` and ``a21224f``, unmodified. The read-back below is run A's; runs B and C
gave the same table. ``make handoff-check`` read only the hand-off set in
fresh timer sessions::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      177.3   +6.9      170.4   +0.0    170.4  equal
    func   SS     hold        38.0   -0.2       38.2   +0.0     38.2  equal
    func   FF     hold         6.2   -2.3        8.5   +0.0      8.5  equal
    shift  SS     setup     1565.9  +12.9     1553.0   +0.0   1553.0  equal
    shift  SS     hold        38.0   -0.2       38.2   +0.0     38.2  equal
    shift  FF     hold         6.1   -2.4        8.5   +0.0      8.5  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics

On the layouts' own parasitics the hand-off netlists and constraints give the flat check's
slack exactly. On the hand-off SPEF, whose extraction reads less capacitance than the router's,
setup differs by up to 12.9 ps (the bound of ``rst_n`` in shift) and hold by up to 2.4 ps. Each
session on the hand-off SPEF left 906 drivers on nets across the partitions' boundary without
parasitics, and 887 on the layouts' own SPEF, as the flat check does. ``make
handoff-check-fault`` fed constraints without ``clk_axi`` and the clock forwarded from it, and
the read-back failed as it must::

    READBACK FAIL: clock axi_clk is not defined in func_SS
    READBACK FAIL: clock clk_axi is not defined in func_SS
    READBACK FAIL: 175 unclocked register/latch pins in func_SS
    READBACK FAIL: 441 unconstrained endpoints in func_SS
    HANDOFF READ-BACK FAULT PASS: the read-back fails constraints without clk_axi


Not run
-------

* The flat timing check and the read-back cover SS and FF; TT is timed only by sign-off.
* Sign-off's mutant check does not run the unit benches; CI runs them and their two mutant
  copies, as above.
