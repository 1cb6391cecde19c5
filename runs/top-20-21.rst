top-20 and top-21: crossbar stages held in place, hold delay cells, ready fix
=============================================================================

Why the top's wire grew
-----------------------

From top-17 to top-19 the top's placed wire grew from 354 to 418 mm and its routed wire from
384 to 551 mm, and global routing left 408 tracks of overflow before detailed routing. We
compared both layouts net group by net group (``scripts/net_groups.py`` on the placed and the
routed DEF of each run, and the global router's congestion report).

======================================================  ===========  ===========  ==========  ==========
Net group                                               HPWL top-17  HPWL top-19  routed 17   routed 19
======================================================  ===========  ===========  ==========  ==========
all nets (mm)                                           354.4        417.5        384.6       552.8
departure, partition pin to crossbar input register     21.9         43.7         22.1        45.4
crossbar input registers to the select logic            80.9         94.0         83.7        149.6
select logic to the select registers                    38.6         52.8         40.6        83.9
select registers to the output registers                26.7         32.4         26.7        42.2
``scan_en``                                             11.2         18.0         12.5        22.6
core reset tree                                         5.8          6.0          6.3         6.7
request / grant                                         5.9 / 3.1    8.1 / 2.1    6.0 / 2.2   8.3 / 1.9
egress write data                                       8.8          11.0         5.1         5.9
======================================================  ===========  ===========  ==========  ==========

The growth sits in the crossbar, not in any net that the test-mode reset gate added; the reset
trees grew by about 2 mm. The crossbar had moved north. The mean height of its register
stages after placement (the top band starts at 153.4 um, the register files at 194.2 um):

=======================  ======  ======
Crossbar registers (um)  top-17  top-19
=======================  ======  ======
input                    164.2   199.3
select                   165.7   186.5
selected                 186.1   213.4
output                   192.8   213.6
=======================  ======  ======

Vertical wire rose from 98 to 150 mm while horizontal wire rose only from 257 to 268 mm. All
1,347 congested gcells of top-19 lie between 193 and 233 um, among the register files, and
the nets through them are mostly crossbar input and select nets. Nothing held the crossbar in
the band, and its place there turned out to be bistable: without timing weights, with every
reset net cut, or with the placement density moved from 0.45 to 0.55, the same netlist placed
anywhere from 341 to 398 mm, and top-17's from 334 to 364 mm. The new netlist of the reset gate
(1,216 registers with a synchronous reset, 344 more cells, a different mix of AND-OR gates)
only tipped it.

The placement stage now places and holds the two register stages of the crossbar before global
placement, and frees them before the repairs. Each of the 528 input registers goes into the
lowest rows of the band above the partition pin that feeds it, and the 528 select registers
go into rows across their output's column 35 um above the partitions. The first placement of
either netlist then stays between 333 and 346 mm at each of the three densities.

Global route before detailed routing
------------------------------------

The routing stage now stops with an error when global routing leaves any congested gcell.
Runs top-20a to top-20e are the placement of the held stages to global route, on the netlist
synthesized against the pg-06 views (22,952 cells). The input register rows take 1.08 um for
4 rows and the select rows lie at the height given above the partitions.

=======  ==========  ===========  ======  ==========  ==============================================
Run      Input rows  Select rows  Height  Overflow    Where
=======  ==========  ===========  ======  ==========  ==============================================
top-20a  4           3            30 um   4           M4 over the input rows of ``u_pg1``, M6 at the select rows
top-20b  8           5            30 um   2           M4 at 173 and 183.5 um, in the middle of the band
top-20c  6           4            30 um   7           M4 over the input rows
top-20d  8           5            35 um   0           tightest gcell 92% of capacity
top-20e  4           3            35 um   9           M4 at 180 um
=======  ==========  ===========  ======  ==========  ==============================================

Every 16 x 16 crossbar sends each input across the whole width, so the middle of the band
carries about 512 horizontal wires. Wider stages of rows spread the input and select pins, and
the higher select rows give those wires 35 um rather than 30 um of height to cross in. Letting
the global router iterate longer did not remove the last overflow of top-20b or top-20e.

Hold buffers
------------

top-19 has 7,415 hold buffers for about 4,800 registers. ``scripts/hold_groups.tcl`` assigns
each to the path group of the worst hold path through it, on the extracted layout at FF.

==============================  =======  =========  ==================================================================
Path group                      Buffers  Endpoints  What drives it
==============================  =======  =========  ==================================================================
register file inputs            5,118    1,262      50 ps hold of the typical-only view, flop to pin with no logic
scan shift (SI pins)            791      593        Q to SI with no logic, neighbours on different leaves (39 ps skew)
partition to top                504      254        partition latency in its clock-to-output arc, early derate, 17 ps CRPR
ingress ports into partitions   366      242        minimum input delay of 0 at the mean arrival, 74 ps hold arc
clock crossings (AXI, core)     274      51         ``clk_axi`` leads by 24 ps and shares only the path to the mux
AXI inputs                      206      45         minimum input delay of 0; AXI registers 38 ps after the mean
other                           156      54         mostly AXI to core paths
==============================  =======  =========  ==================================================================

The register files take two thirds. Their hold need was 15 to 25 ps per pin, but hold repair
could use only strong buffers, since the kit's delay cells (``HB1xp67`` to ``HB4xp67``) are
on the general don't-use list, and it put three or four on each pin, about 67 ps, which left
+62 ps after routing. The clock tree, routing and ECO stages now free the delay cells for hold
repair alone. Repeating the tree stage of top-19 with them gave 3,664 hold buffers against
6,566, at the same setup slack.

The other groups were not changed. The minimum port delays of 0 stay, since the specification
gives none, and integration would have to agree to any other value. Moving ``clk_axi``'s lead
from 24 ps to 0 saved 164 buffers for 16.6 ps of setup, and was left as it is. Clocking the
register files about 30 ps earlier would remove most of their group, but no leaf within 30 um
is earlier, and it needs a branch of its own in the tree stage; it was not tried further.
Scan chains stitched in leaf order would remove most of the scan group; not tried.

Ready rise
----------

A probe of the bench found that a word on ``in_valid`` or a pulse on ``eg_credit`` in the last
cycle before ``in_ready`` or ``eg_ready`` rises was taken, while the interface says that both
are ignored while the ready is low. Each input register now takes its input only with the
ready high (``pg_ingress`` and ``egress``), which the new bench checks fail without.

top-21
------

top-21 is the first build with all of the above, on the partition of pg-07. Placement gave
332.5 mm of wire at the first global placement, global routing left no overflow (the tightest
gcell at 95% of what detailed routing can fill), and detailed routing ended with no
violation. The ECO stage read +93.8 ps setup and +7.8 ps hold on its first extraction and
padded no endpoint for coupling. The release run rebuilt this layout from a fresh clone and
gives the same files.

===================================  ================  ================
Figure                               top-19            top-21
===================================  ================  ================
HPWL, first placement (mm)           418               332.5
global-route overflow                408               0
routed wire, sign-off (mm)           551               371.8
cells after routing                  51,094            41,664
hold buffers                         7,415             4,982
hold buffers that are delay cells    0                 4,541
setup slack, SS, sign-off (ps)       +160.3            +197.0
hold slack, FF, sign-off (ps)        +13.2             +10.2
flat setup, SS (ps)                  +154.7            +170.4
flat hold, FF, func (ps)             +11.4             +3.6
flat hold, FF, shift (ps)            +7.9              +3.6
insertion delay (ps)                 491.7 to 561.6    451.4 to 511.0
skew (ps)                            69.9              59.6
static drop VDD, VSS                 1.77%, 2.38%      1.52%, 2.37%
power at TT (mW)                     216.3             211.2
mutants caught, all                  26 of 30          30 of 30
mutants caught, control              19 of 20          19 of 20
===================================  ================  ================

The hold buffers were not sorted by group again on top-21.

The worst paths of the flat check (both levels, extracted parasitics)::

    PATH func_SS setup 170.4 ps from u_pg0/g_port[2].u_port.u_ingress.voq_q[2]$_DFFE_PP_/QN
        to u_pg0/g_port[2].u_port.u_credit.pending_q[5]$_SDFF_PP1_/D
    PATH func_FF hold 3.6 ps from u_pg0/g_port[3].u_port.u_departure.dep_data[14]$_DFF_P_/QN
        to u_xbar.stage_data[110]$_DFF_P_/D

Setup is limited inside the port group, on the credit logic behind the ingress. Hold at FF is
limited on the departure bus: the crossbar's input registers now stand right above the
partition pins, so the wire that used to delay that path is gone. The hand-off read-back on
sign-off's extraction gives +3.4 ps there.

The whole sign-off of top-21 passed 27 checks and failed three. Gate simulation failed on the
bench's stopped-clock check at power-up (see pg-07), which now starts at the divider's first
falling edge. The levels check failed because that run's partition sign-off had been written
to another folder, so no run of the partition had judged its GDS there, and without it the
power left out the four partitions (109.4 mW). The record check failed on the figures that
the rebuild moved. The release run repeats the sign-off on the same layout; the static drop
and power in the table are the release run's, with the partitions' power counted.
