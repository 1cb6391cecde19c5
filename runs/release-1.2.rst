Release 1.2
===========

The release was run once, on commit ``6ec0328``, from a fresh clone of the repository beside
the project's checkout (so that sign-off's lock check compares), with an empty build folder
linked under /var/cache, at four threads (``THREADS=4``)::

    make finish-pg finish-top
    make signoff SIGNOFF_FLAGS=--record
    make handoff
    make handoff-check
    make handoff-check-fault

``make handoff`` was started beside ``make signoff`` once the top's sign-off had written its
extraction, and the two read-back targets after ``make signoff`` had ended. The run rebuilt
the layouts of pg-09 and top-28 byte for byte (the same final DEF of each level as the
project's own build of those runs).

=============================================  ========  ========  ==========
Stage                                          start     end       minutes
=============================================  ========  ========  ==========
both levels, synthesis to GDS                  20:54:43  20:57:14  2.5
sign-off of louvar_pg                          20:57:14  21:09:13  12.0
hand-off views (make handoff), beside it       21:12:14  21:23:05  10.9
sign-off of louvar_sch                         21:09:13  21:57:07  47.9
own checks (rest of make signoff)              21:57:07  22:20:15  23.1
hand-off read-back (make handoff-check)        22:20:15  22:32:25  12.2
read-back fault (make handoff-check-fault)     22:32:25  22:33:26  1.0
=============================================  ========  ========  ==========

Sign-off
--------

Both levels passed. The last lines of each report::

    SIGNOFF PASS louvar_pg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS louvar_sch: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The excerpts of both reports are in ``runs/signoff/louvar_pg.txt`` and
``runs/signoff/louvar_sch.txt``, and the recorded figures in ``runs/signoff.csv``. The top's
DRC took 2,866 s of its 48 minutes.

Mutants: the port group caught 28 of 30 and 17 of 20 in control logic, the top 30 of 30 and
19 of 20. The control survivors are those of release 1.1 (98, 100 and 103 in the port group,
102 at the top). ``CELLS`` = 64 changed the port group's draw over all modules, and two of its
30 survive::

    survivor 5 (all): rtl/pg/louvar_pg.sv:37: bit 5 of a constant inverted in 'limit_q > 7'(CELLS)'
    survivor 30 (all): rtl/pg/pg_departure.sv:58: bit 1 of the value after 'end else if (grant_q) begin' inverted in 'if (rst) begin'

Mutant 5 clamps ``VOQ_LIMIT`` at 96 in place of 64. A VOQ holds a cell only while its count is
under the limit, and a port has only 64 slots and gives only 64 credits, so any limit from 64
up admits the same cells; no sequence at any port tells 64 from 96. Mutant 30 resets the
departure's step counter to 2 in place of 0; the counter is read only while ``reading_q`` is
high, which reset clears and every grant sets together with loading the counter with 1, so the
reset value is never read. Neither can be caught by a test at the ports.

Own checks
----------

Every own check of ``make signoff`` passed::

    CHECK FLAT TIMING PASS
    CHECK FLAT FAULT PASS: the flat check fails a 900 ps core clock
    CHECK FLAT UNJOINED FAULT PASS: the flat check fails the unjoined parasitics at SS FF
    CHECK LOCK FAULT PASS: constraints without the lock bound fail
    CHECK CLOCKS PASS
    CHECK SLVT PASS: 2.62% of cells are SLVT, limit 35%
    CHECK PARTITIONS PASS
    CHECK RESET X PASS: no control output unknown in 80000 samples over 4000 ns
    CHECK SCAN PASS: 8 chains deliver after their lengths, before and after capture
    CHECK VDDA PASS: 1.40% drop on VDDA, limit 2%
    CHECK POWER SOURCES PASS
    CHECK POWER SOURCES FAULT PASS: a moved feed point fails
    CHECK RESET X NETLIST PASS: no partition control output unknown, 2176 gates of 1 masters
    CHECK RESET X NETLIST FAULT PASS: a gate with a floating test enable fails

The flat sessions read one joined SPEF of the plane per corner and left no driver without
parasitics. Flat setup is +183.9 ps at SS, and hold +30.3 ps at SS and +9.4 ps at FF in both
modes; the lock bound has +1,070.9 ps at SS at the sequencer's synchronizer. ``clk_core``
reaches its sinks at 437.0 to 529.7 ps at SS and ``clk_axi`` at 514.8 to 517.6 ps, with 92.7 ps
of skew, the ``clk`` pins at 311.4 to 320.2 ps and the partitions' sinks 144.2 to 192.7 ps after
them; the port registers stay within 18.0 ps of their interface's mean at SS and 14.8 ps at FF.

Two checks were added after this commit and run on the same layouts from the project's build:
the clock gates' enables (commit ``7cf5e31``: setup +298.6 ps at SS, hold +128.1 ps at SS and
+57.7 ps at FF, in both modes) and the registers behind gates in shift (commit ``c0f04ea``). At
this commit the flat shift sessions listed 29,635 unconstrained endpoints, among them every
register behind a gate, because the constraints hold ``scan_en`` at 1 and a gate whose test
enable is a constant 1 passes no edge in OpenSTA; their shift slack above therefore covered the
ungated registers only. From ``c0f04ea`` the session moves that constant onto the scan flops'
enables for the slack, and shift hold on the same layouts is still +30.3 ps at SS and +9.4 ps
at FF, the worst path being ungated. Sign-off times the gated registers in shift at each level
(port group: +11.2 ps at FF).

Hand-off
--------

``make handoff`` wrote the views, with the joined SPEF of the plane at SS, TT and FF, and the
manifest. The read-back timed the plane from the hand-off files alone::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      191.0   +7.1      183.9   +0.0    183.9  equal
    func   SS     hold        29.4   -0.9       30.3   +0.0     30.3  equal
    func   FF     hold         9.2   -0.2        9.4   +0.0      9.4  equal
    shift  SS     setup     1070.7   -0.2     1070.9   +0.0   1070.9  equal
    shift  SS     hold        29.4   -0.9       30.3   +0.0     30.3  equal
    shift  FF     hold         9.2   -0.2        9.4   +0.0      9.4  equal
    HANDOFF READ-BACK PASS: within 40 ps of the flat check, and 5 ps on the layouts' parasitics
    HANDOFF READ-BACK FAULT PASS: the read-back fails constraints without clk_axi

On the layouts' own parasitics the read-back equals the flat check; on the hand-off SPEF,
which is sign-off's extraction, it differs by up to 7.1 ps (12.9 ps in release 1.1).

At commit ``4ddd13a``, whose own checks hold both later reports, ``make own-checks`` ran on the
project's build of the same layouts and every check passed, the gate report and its fault case
(``CHECK GATES FAULT PASS``) among them, but for ``check-vdda``: that build holds no whole
sign-off of the top, whose drop analysis the check reads, and the check stopped on the missing
file. It passed in the release run.

Not run
-------

The release was run once, not three times as release 1.1 was. The gate report and the shift
fix of the flat check were run on the identical layouts of the project's build, not in the
release run.
