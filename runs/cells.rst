Cell count and CELLS
====================

The specification plans about 118,000 cells as placed, for four partitions and the top,
with ``CELLS`` (buffered cells per port, 48 to 64) as the parameter that moves the size most.
Cells were counted at the first synthesis and at the first placement of both levels, with the
taps, end caps and tie cells left out of the placed counts.

At ``CELLS`` = 64 the first runs gave these counts:

=============  ==========  ===============  ================
Level          Synthesis   First placement  Run
=============  ==========  ===============  ================
louvar_pg      22,899      24,309           pg-03
louvar_sch     20,926      32,162           top-02
plane          112,522     129,398          4 x pg + top
=============  ==========  ===============  ================

The placed total was 11,400 cells over the plan. Most of the partition's cells sit in the
VOQ pointers, the free bitmap and their selects, which scale with ``CELLS``. Synthesis of the
partition at ``CELLS`` = 48 gave 20,117 cells against 22,899, which takes about 11,100 cells
off the four partitions. ``CELLS`` was therefore set to 48, the end of the accepted range
nearest to the plan.

=============  ==========  ===============  ================
Level          Synthesis   First placement  Run
=============  ==========  ===============  ================
louvar_pg      20,117      21,434           pg-05
louvar_sch     22,035      33,249           top-09, top-12
plane          102,503     118,985          4 x pg + top
=============  ==========  ===============  ================

The top grew by about 1,100 cells over the same time, mostly from the third crossbar stage
(528 flops). The first-placement total of 118,985 is within 1% of the plan.

After the clock trees, hold repair and routing the final layouts hold 24,827 cells in each
partition (pg-05) and 43,515 at the top (top-17), 142,823 in all. The difference from the
first placement is almost all hold buffers, about 3,000 in each partition and 7,800 at the
top, most of them at the inputs of the 32 memories, whose views ask for about 50 ps of hold
at every corner.

Release 1.1 (pg-07 and top-24)
------------------------------

The layouts of release 1.1 hold these counts, taps, fill, decap and tie cells left out. The
synthesis counts are sign-off's (``synth_cells``), the first-placement and final counts are
taken from the DEF of each stage.

=============  ========  ==========  ===============  ===========  ================
Level          Estimate  Synthesis   First placement  Final        Run
=============  ========  ==========  ===============  ===========  ================
louvar_pg      25,000    20,273      21,552           24,673       pg-07
louvar_sch     18,000    22,012      33,180           39,927       top-24
plane          118,000   103,104     119,388          138,619      4 x pg + top
=============  ========  ==========  ===============  ===========  ================

The first-placement total is 1.2% over the plan's 118,000, at ``CELLS`` = 48, the end of the
accepted range nearest to it. Each port group is 3,448 cells under its estimate at the first
placement and the top 15,180 over it, so the plane's total lands near the plan while its split
between the levels does not. After routing each port group holds 3,121 more cells and the top
6,747 more: clock trees, repeaters and hold buffers (4,694 of them at the top). Sign-off counts
24,674 cells in the port group and 40,961 in the top after routing.

Release 1.2 (pg-09 and top-28)
------------------------------

The clock gates of release 1.2 took the port group's enable multiplexers out of the netlist:
at ``CELLS`` = 48 the gated port group synthesized to 14,725 cells against 20,273, and pg-08's
utilization fell to 52.8%, under the 53% that the own check allows around the specification's
54%. ``CELLS`` was then set to 64, the end of the accepted range nearest to the plan (commit
``9ebcb74``). The counts, taken as above (synthesis from sign-off, the rest from each stage's
DEF without taps, fill, decap and tie cells):

=============  ========  ==========  ===============  ===========  ================
Level          Estimate  Synthesis   First placement  Final        Run
=============  ========  ==========  ===============  ===========  ================
louvar_pg      25,000    16,458      17,651           18,939       pg-09
louvar_sch     18,000    22,045      33,200           38,405       top-28
plane          118,000   87,877      103,804          114,161      4 x pg + top
=============  ========  ==========  ===============  ===========  ================

The first-placement total is 12% under the plan at the top of the accepted range, so no
setting of ``CELLS`` comes nearer. Each port group's utilization is 55.0% after routing.

Release 1.2.1 (pg-09 and top-30)
--------------------------------

The top's clock gates (run record "top-29 and top-30") took 935 cells out of its synthesized
netlist; the port group is that of release 1.2. Counted as above:

=============  ========  ==========  ===============  ===========  ================
Level          Estimate  Synthesis   First placement  Final        Run
=============  ========  ==========  ===============  ===========  ================
louvar_pg      25,000    16,458      17,651           18,939       pg-09
louvar_sch     18,000    21,110      32,825           38,410       top-30
plane          118,000   86,942      103,429          114,166      4 x pg + top
=============  ========  ==========  ===============  ===========  ================

The first-placement total is 12.3% under the plan with ``CELLS`` at the top of its range.

Release 1.3.1 (pg-09 and top-32)
--------------------------------

The top laid out again from the RTL of release 1.3 with the mends of review rows A1 and A2.
Counted as above:

=============  ========  ==========  ===============  ===========  ================
Level          Estimate  Synthesis   First placement  Final        Run
=============  ========  ==========  ===============  ===========  ================
louvar_pg      25,000    16,458      17,651           18,939       pg-09
louvar_sch     18,000    21,222      32,959           37,036       top-32
plane          118,000   87,054      103,563          112,792      4 x pg + top
=============  ========  ==========  ===============  ===========  ================

The first-placement total is 12.2% under the plan. The top's final count is 1,374 under
top-30's, most of it in hold buffers (2,037 against 2,319).

Release 1.3.2 (pg-09 and top-34)
--------------------------------

The top laid out again from the RTL with the mend of review row A4, and the clock tree stage's
limit on lifted register files (run record "top-33 and top-34"). Counted as above:

=============  ========  ==========  ===============  ===========  ================
Level          Estimate  Synthesis   First placement  Final        Run
=============  ========  ==========  ===============  ===========  ================
louvar_pg      25,000    16,458      17,651           18,939       pg-09
louvar_sch     18,000    21,132      32,517           37,975       top-34
plane          118,000   86,964      103,121          113,731      4 x pg + top
=============  ========  ==========  ===============  ===========  ================

The first-placement total is 12.6% under the plan. The top's final count is 939 over top-32's.
Hold buffers account for 24 of them (2,061 against 2,037), and the rest was not traced.

Release 1.3.3 (pg-10 and top-35)
--------------------------------

Both levels laid out again with the taller supply pads on M3 (run record "Release 1.3.3"). The
port group keeps pg-09's placement; the top was synthesized and placed anew. Counted as above:

=============  ========  ==========  ===============  ===========  ================
Level          Estimate  Synthesis   First placement  Final        Run
=============  ========  ==========  ===============  ===========  ================
louvar_pg      25,000    16,458      17,651           18,938       pg-10
louvar_sch     18,000    21,280      32,841           38,779       top-35
plane          118,000   87,112      103,445          114,531      4 x pg + top
=============  ========  ==========  ===============  ===========  ================

The first-placement total is 12.3% under the plan. The top's final count is 804 over top-34's,
although it holds 2,031 more hold buffers (4,092 against 2,061); the fall of the other cells was not
traced.

Release 1.3.4 (pg-10 and top-36)
--------------------------------

The top laid out again with the new register file lead step on top-35's placement (run record
"top-36"); the port group is unchanged. Counted as above:

=============  ========  ==========  ===============  ===========  ================
Level          Estimate  Synthesis   First placement  Final        Run
=============  ========  ==========  ===============  ===========  ================
louvar_pg      25,000    16,458      17,651           18,938       pg-10
louvar_sch     18,000    21,280      32,841           36,937       top-36
plane          118,000   87,112      103,445          112,689      4 x pg + top
=============  ========  ==========  ===============  ===========  ================

The first-placement total is 12.3% under the plan, as in release 1.3.3. The top's final count
is 1,842 under top-35's; 1,859 hold buffers fewer and 40 delay buffers of the clock tree more
account for 1,819 of that, and the rest was not traced.
