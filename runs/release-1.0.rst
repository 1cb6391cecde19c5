Release 1.0
===========

The release run built both levels from a fresh clone of the repository with an empty build
folder, at four threads (``THREADS=4``), and ran::

    make finish-pg finish-top
    make signoff SIGNOFF_FLAGS=--record
    make handoff
    make handoff-check
    make handoff-check-fault

The layout stages ran at commit ``dc98c42``. Before ``make signoff`` the clone was brought to
commit ``305684c``, which changes the testbench (a stopped-clock check starts once the clock
divider has run), the interface, the partition budgets and the runs table, and no input of a
layout stage. ``make signoff`` therefore rebuilt no stage: it wrote the partition's abstract
views again, as it does on every call, and they came out byte for byte the same. Release 1.0 is
commit ``305684c``.

The layouts are identical to those of runs pg-07 and top-21 (the same DEF, netlist, GDS and
synthesis netlist, byte for byte).

Stages
------

Times are wall-clock times of the release run (UTC), taken from the files each stage wrote.
The machine ran other jobs at the same time, so the times are longer than on an idle machine.

==========================================  ========  ========  =======
Stage                                       Start     End       Minutes
==========================================  ========  ========  =======
louvar_pg synthesis to GDS                  03:53:32  03:57:09  3.6
louvar_sch synthesis                        03:57:09  03:57:49  0.7
louvar_sch floorplan, grid, scan            03:57:49  03:57:59  0.2
louvar_sch placement                        03:57:59  03:59:30  1.5
louvar_sch clock tree                       03:59:30  04:00:24  0.9
louvar_sch routing                          04:00:24  04:01:13  0.8
louvar_sch ECO                              04:01:13  04:01:45  0.5
louvar_sch finish and GDS                   04:01:45  04:02:19  0.6
louvar_pg views, then sign-off              04:02:20  04:30:03  27.7
louvar_sch sign-off                         04:30:03  06:23:16  113.2
own checks                                  06:24:36  06:59:22  34.8
hand-off views (make handoff)               04:45:07  05:10:00  24.9
hand-off read-back (make handoff-check)     05:16:44  05:54:38  37.9
read-back fault (make handoff-check-fault)  06:03:51  06:07:10  3.3
==========================================  ========  ========  =======

``make handoff``, ``make handoff-check`` and ``make handoff-check-fault`` were started beside
the top's sign-off, once the layouts were final, to save time; they read only the finished
layouts and write only their own folders. ``make signoff`` stopped after the top's sign-off
failed, before the own checks, so these were run on their own in the clone afterwards
(``make check-floorplan-pg own-checks check-keepout-top check-keepout-fault-top``), with the
top's sign-off folder in place for the VDDA check.


Sign-off
--------

Both runs were whole sign-offs with ``--record``; their excerpts are in ``runs/signoff/`` and
their figures in ``runs/signoff.csv``. The lock check is not applicable in a clone outside the
project's folder, which has no lock to compare; ``signoff lock`` on the checkout gives LOCK
PASS.

louvar_pg::

    PASS  gatesim      24 of 24 items passed, 1493 s
    PASS  drc          3 of 3 items passed, 1508 s
    PASS  ir           2 of 2 items passed, 1574 s
    PASS  mutants      2 of 2 items passed, 1632 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS louvar_pg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

louvar_sch::

    PASS  slack        48 of 48 items passed, 781 s
    PASS  ir           4 of 4 items passed, 1801 s
    FAIL  gatesim      0 of 24 items passed, 2180 s
            fail synth/test=workload: fails from seed1, ones: BENCH FAIL, after: FAIL axi_clk started
            307 link_clk cycles after in_ready rose, expected 6
    PASS  mutants      2 of 2 items passed, 4191 s
    PASS  drc          3 of 3 items passed, 6783 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL louvar_sch (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  ==========  ==========
Figure                          louvar_pg   louvar_sch
==============================  ==========  ==========
setup slack, SS (ps)            +170.2      +197.0
hold slack, FF (ps)             +13.6       +10.2
static drop, worst rail         0.24%       2.37%
power at TT (mW)                25.46       211.2
cells placed                    24,674      42,700
cells synthesized               20,273      22,950
routed wire (mm)                126.8       371.8
mutants caught, all             30 of 30    30 of 30
mutants caught, control         17 of 20    19 of 20
lines, branches covered         100%, 100%  99.7%, 99.6%
==============================  ==========  ==========

The plane's gate simulation failed from two of its four starts (all ones and the first random
one) in every run, each time at power-up alone. The bench's count reads 307 because
``axi_clk`` first rose at ``link_clk`` cycle 306, five cycles before ``in_ready`` rose and
before the bench had recorded that rise. Probes in a copy of the netlist showed the cause: the
``SOFT_RESET`` register is cleared only by the clocked AXI reset, which cannot act while
``clk_axi`` is stopped before the PLL first locks, and a power-up value of 1 holds the core
reset synchronizer until ``axi_clk`` runs. With an asynchronous clear from ``rst_n`` patched
into that copy, all 48 runs passed. The RTL is not yet changed, and the miss stands in
``signoff/pending``. The same check passes in RTL simulation, from the other two starts, and
after every later reset.

The top's surviving control mutant is 102, bit 0 of an egress FIFO write pointer inverted:
cells always reach the FIFO at the same phase of the 16-cycle cell time after a reset, so
every cell still lands in the slot that is read. The unit bench ``tests/unit/egress_tb.sv``
catches it, and sign-off does not run that bench.


Own checks
----------

The own checks ran in the clone on the release's layouts, and each passed::

    CHECK FLAT TIMING PASS
    CHECK FLAT FAULT PASS: the flat check fails a 900 ps core clock
    CHECK CLOCKS PASS
    CHECK SLVT PASS: 1.04% of cells are SLVT, limit 35%
    CHECK PARTITIONS PASS
    CHECK RESET X PASS: no control output unknown in 80000 samples over 4000 ns
    CHECK SCAN PASS: 8 chains deliver after their lengths, before and after capture
    CHECK VDDA PASS: 1.40% drop on VDDA, limit 2%
    PLL KEEPOUT PASS
    CHECK POWER SOURCES PASS
    CHECK POWER SOURCES FAULT PASS: a moved feed point fails
    PLL KEEPOUT PASS

with these figures::

    FIGURE flat_setup_wns_func_SS_ps 170.4    FIGURE flat_hold_wns_func_FF_ps 3.6
    FIGURE flat_setup_wns_shift_SS_ps 1661.9  FIGURE flat_hold_wns_shift_FF_ps 3.6
    FIGURE insertion_min_clk_core_ps 451.4    FIGURE insertion_max_clk_core_ps 511.0
    FIGURE insertion_min_clk_axi_ps 476.6     FIGURE insertion_max_clk_axi_ps 481.3
    FIGURE clock_skew_ps 59.6                 FIGURE port_skew_SS_ps 17.6   FIGURE port_skew_FF_ps 11.1
      u_pg0/clk at 324.2 ps, sinks 138.1 to 184.2 ps after it
      u_pg3/clk at 325.5 ps, sinks 139.5 to 185.5 ps after it
    nearest instance to the PLL: 10.02 um (halo 10.0 um); signal shapes over the PLL on M1 to M7: 0

The worst flat setup path runs inside a port group, from a VOQ number register of the
ingress to the pending-credit counter, and the worst flat hold at FF is on the departure bus
from ``u_pg0`` to the crossbar's input registers, which now stand right above its pins. The
floorplan check of the partition passed as well (utilization 54.6% placed, channels 11.14 um).

Each of the three planted keep-out faults (a cell, a wire and a short in the halo) failed the
keep-out check, as it must (``check-keepout-fault-top``), and the whole command ended with
status 0.

Hand-off
--------

``make handoff`` wrote 25 views and the manifest into ``build/handoff``: GDS of both levels,
LEF of both (every netlist port a pin on the outline; obstructions on M1 to M7 and above),
Liberty of both at SS, TT and FF, the netlists after the ECO stage and a stub of
``louvar_sch``, one SPEF of each level (sign-off's extraction, which serves every corner),
stand-alone SDC of both modes for both levels, and the PLL views. The manifest names runs
pg-07 and top-21 and commit ``305684c``, marked as modified because the sign-off had just
written ``runs/signoff.csv`` in the clone.

``make handoff-check`` read only the hand-off set in fresh timer sessions::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      177.3   +6.9      170.4   +0.0    170.4  equal
    func   SS     hold        38.4   -1.0       39.4   +0.0     39.4  equal
    func   FF     hold         3.4   -0.2        3.6   +0.0      3.6  equal
    shift  SS     setup     1687.6  +25.7     1661.9   +0.0   1661.9  equal
    shift  SS     hold        38.4   -1.0       39.4   +0.0     39.4  equal
    shift  FF     hold         3.4   -0.2        3.6   +0.0      3.6  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics

On the layouts' own parasitics the hand-off netlists and constraints give the flat check's
slack exactly; on the hand-off SPEF, whose extraction reads less capacitance than the
router's, setup differs by up to 25.7 ps (the bound of ``rst_n`` in shift). Each session
left 906 drivers on nets across the partitions' boundary without parasitics, as the flat
check does. ``make handoff-check-fault`` fed constraints without ``clk_axi`` and the clock
forwarded from it, and the read-back failed as it must::

    READBACK FAIL: clock axi_clk is not defined in func_SS
    READBACK FAIL: clock clk_axi is not defined in func_SS
    READBACK FAIL: 175 unclocked register/latch pins in func_SS
    READBACK FAIL: 442 unconstrained endpoints in func_SS
    HANDOFF READ-BACK FAULT PASS: the read-back fails constraints without clk_axi


Not run
-------

* ``make signoff`` did not reach its own checks, because the top's sign-off failed; they ran
  on their own afterwards, as above.
* The release script's second pass of ``make handoff-check`` and ``make handoff-check-fault``
  after the sign-off was stopped, since both had already run on the same commit and layouts.
* The fix of ``SOFT_RESET`` was tried only in a patched copy of the netlist; no RTL, layout or
  sign-off with it exists.
* The flat timing check and the read-back cover SS and FF; TT is timed only by sign-off.
* The unit benches in ``tests/unit`` are not run by sign-off or CI.
