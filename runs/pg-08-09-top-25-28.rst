pg-08, pg-09 and top-25 to top-28: clock gates in the port group, hold at its causes
=====================================================================================

Both levels were built again from synthesis with the clock gates of release 1.2 and the fixes
of the hold groups below, in the project's build folder at four threads. pg-08 is the gated
port group at ``CELLS`` = 48 (commit ``31a3426``), pg-09 the same at ``CELLS`` = 64 (commit
``9ebcb74``). top-25 is the top on pg-08's views (commit ``518d1c0``), and top-26 to top-28 are
the top on pg-09's views with the routing and hold changes below (commits ``033686a`` to
``6ec0328``). pg-08 and top-25 each had a whole sign-off run of their own (without
``--record``), top-28 a sign-off run of its slack, clocks, electrical and constrained checks;
the release run (run record "Release 1.2") rebuilt pg-09 and top-28.

Clock gates
-----------

Synthesis turns every enable that at least four register bits share into an ``ICGx4`` gate
of at most 24 registers (one leaf cluster). The gate's clock pin draws about what two to three
flop clock pins draw in a cycle at TT, so smaller sets keep their multiplexer. The port group
gets 480 gates over 3,948 of its 4,597 register bits: the free list's next pointers (256 gates
of 6 bits), the queues' head, tail and occupancy words, the ingress lanes and row data and the
departure row. The 649 bits left free are mostly loaded every cycle or by single-bit enables:
the free list's slot flags (192), the ingress word and departure data registers (128 each),
the queues' room flags (64), the credit counters and the single control flags.

Sign-off's power report of pg-09 (release run, TT, workload) bears the choice out: a gate draws
0.78 uW on average, a register behind a gate 0.12 uW and a free-running one 0.93 uW, so a gate
pays for itself from about two bits at this workload. At four bits only 32 bits in smaller
sets stay ungated, worth at most 0.03 mW a partition, and at 24 bits a gate drives one leaf
cluster without a tree behind it (392 of the 544 gates at ``CELLS`` = 64 hold 6 bits, 64 hold
8, and 48 hold 21 to 23).

The top gets no gate. Synthesis takes no enable behind a clock that passes logic on its way
from the port, and every clock of the top passes a test clock multiplexer. A ten-line design
showed the same: an enable behind a port clock was gated, the same enable behind a two-input
clock multiplexer was not ("no enable can be taken"). OpenROAD's own gating command stopped
with a segmentation fault on the top's netlist (in ``cut::GetConstantVertexIfExists``). The
top's registers therefore stay ungated in this release. A third way was measured but not
built: synthesized alone, with its clock as a port, the scheduler takes 54 gates over 598 of
its 934 register bits and each egress unit 6 gates over 53 of its 105; the control block,
whose clocks are made inside it, still takes none. Using that would mean building those units
apart and joining their netlists into the top's, and proving them unit by unit.

In layout the scan stage swaps every gate into the clock tree's SLVT flavour at the same drive
and ties its test enable to ``scan_en``, and records the gate of every clock sink. The tree
builder clusters the gates' clock pins with the leaves and balances the branches behind them
against the rest: at FF the gated registers arrive at 106 to 129 ps (median 112) and the others
at 112 to 130 ps (median 116), before repair. A trial that moved each gate up beside its leaf
buffer put the free registers about 50 ps after the gated ones, and was dropped. Each later
stage checks every sink against its recorded gate and stops on any change
(``check-clock-gates-fault-pg`` moves one register under another gate and must fail, which it
does).

Hold buffers
------------

The port group's hold buffers fell from 2,825 to 995 in pg-08. Three changes did it, each for a
cause that its run showed. The partition's hold repair padded every end that missed the 10 ps
margin by default, where the top pads only the ends under the margin (``-hold_missed_only``):
the gated netlist had 1,537 ends that met hold and missed only the margin. The margin itself
fell to 6 ps, since the router's sign-off aim already holds what switching neighbours take and
the flat check now reads joined parasitics. The SRAMs' inputs (50 ps hold in a typical-only
view) took two to four buffers each, and now take the kit's delay cells, as the top's register
files do. The chains are stitched again by clock leaf after the tree is built (run record
"scan-order"), which cut the shift links from 420 buffers to 93. At ``CELLS`` = 64 (pg-09) the
larger queues add 156.

==================  ========  ========  ========
Group (FF)          pg-07     pg-08     pg-09
==================  ========  ========  ========
SRAM inputs         1,689     656       725
ingress inputs      538       208       252
scan links          420       93        108
north inputs        76        34        35
reset and scan_en   50        4         5
register to reg.    52        0         26
total               2,825     995       1,151
==================  ========  ========  ========

At the top, the register files' inputs took 2,893 buffers in top-24. The split of their clock
(run record "regfile-hold") showed little real skew: the tree stage padded them on placement
estimates that read these paths about 20 ps worse than extraction. In top-25 and top-26 each
register file's leaf hung one level higher, above its branch buffer, and in top-27 two levels
higher, so that the file is clocked about two buffer delays before the egress registers that
write it. The tree stage pads to 6 ps in top-25 to top-27 and to 3 ps in top-28; the routing
stage pads only real misses on global routes (2 ps), because every cell added there lands in
the band's lowest rows; the routed repair pads what extraction finds under 5 ps (144 cells in
top-28). Ordering the top's chains by leaf saved only 36 buffers in a trial and overflowed the
first global route, so the top keeps its placement-band chains.

=====================  ========  ========  ========  ========  ========
Group (FF)             top-24    top-25    top-26    top-27    top-28
=====================  ========  ========  ========  ========  ========
register files         2,893     1,631     1,528     732       652
partition to top       243       540       383       700       614
link ports             556       667       473       535       445
scan                   691       240       315       277       223
crossings              163       147       144       125       124
AXI inputs             95        92        93        102       91
other                  53        46        72        84        72
total                  4,694     3,363     3,008     2,555     2,221
=====================  ========  ========  ========  ========  ========

The partition-to-top group grew with the gated partition: its clock reaches its latest
registers up to 19 ps later (latency 102 to 226 ps at SS in pg-08, 89 to 207 ps in pg-07), and
with the register files two levels higher the top's own registers are clocked a little later,
so the paths from the partitions' outputs need more delay.

Routing margin
--------------

With pg-09's views the routing stage stopped on its global route after repair in five trials
between top-25 and top-26 (tree-stage margins of 0, 6 and 10 ps, the register files one level
higher or not, a second incremental pass), each time with one to eight gcell edges one track
over, all with free tracks: in the band's lowest rows above ``u_pg2`` and ``u_pg3``, and under
the register files' pins at x = 304 to 314 um. Starting the input registers four rows (1.08 um)
above the partitions' north edge cleared the lowest rows, and a reserve of 20% in place of 25%
on M4 and M6, whose wires run long and straight through the band and reach few pins, cleared
the gcells under the register files. top-26 to top-28 routed without overflow at the first
route and after repair, and detailed routing ended with no violation.

``make margin-top`` on the tree databases, each layer's capacity cut from its own reserve:

==============================  ========  ========  ========
Figure                          top-24    top-25    top-26
==============================  ========  ========  ========
overflow, as the stage runs     0         0         0
overflow, 5% cut                0         0         0
overflow, 10% cut (edges)       4         5         1
band's busiest layer, peak      67.4%     67.6%     61.9%
==============================  ========  ========  ========

Power
-----

Sign-off's power check at TT with the workload (trial runs; the release run's figures are in
run record "Release 1.2"):

=====================  ========  ========  ========  ========
Share (mW)             pg-07     pg-08     top-24    top-25
=====================  ========  ========  ========  ========
total                  25.46     22.37     210.90    198.43
internal               11.24     8.65      61.70     61.69
switching              1.70      1.18      5.26      5.18
leakage                0.52      0.54      2.09      2.09
clock                  1.49      1.38      2.38      2.35
sequential             3.71      1.15      4.56      4.55
combinational          0.94      0.52      5.67      5.63
macro                  19.32     19.32     198.29    185.90
=====================  ========  ========  ========  ========

The top's macro share holds its four partitions' own runs. The plane's clock and register
power (the partition's clock and sequential shares four times, and the top's) fell from
27.75 mW to 17.02 mW with pg-08 and top-25, 38.7% less.

Soft reset at power-up
----------------------

The new four-state reset check on the final netlists failed on release 1.1's netlists, before
any gate was involved: on the first ``clk_axi`` edges after the PLL locks the AXI reset's two
stages and the slave hold power-up values, the soft reset flop loaded an unknown value, and the
core was reset again after ``in_ready`` had risen (review row C5). The soft reset now acts at
the core reset synchronizer only while ``axi_live`` is high. The check passes on pg-08 under
top-25's tree netlist with all 1,920 gate latches unknown at power-up and none at the check,
and fails with one gate's test enable left floating.

Not checked
-----------

top-25's own sign-off failed its level check, because the partition was rebuilt at
``CELLS`` = 64 while that run was going on; its other 28 checks passed. top-26 and top-27 had
no sign-off run.
