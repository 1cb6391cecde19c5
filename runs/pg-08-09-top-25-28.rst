pg-08 and top-25: clock gates in the port group, hold at its causes
=====================================================================

Both levels were built again from synthesis with the clock gates of release 1.2 and the fixes
of the hold groups below, in the project's build folder at four threads. pg-08 is the port
group at commit ``31a3426`` (outline, leaf-ordered chains), and top-25 is the top at commit
``518d1c0`` on pg-08's views. Each had a whole sign-off run of its own (not with
``--record``), whose figures are given here. They are trial runs, not the release run.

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

The top gets no gate. Synthesis takes no enable behind a clock that passes logic on its way
from the port, and every clock of the top passes a test clock multiplexer. A ten-line design
showed the same: an enable behind a port clock was gated, the same enable behind a two-input
clock multiplexer was not ("no enable can be taken"). OpenROAD's own gating command stopped
with a segmentation fault on the top's netlist (in ``cut::GetConstantVertexIfExists``). The
top's registers therefore stay ungated in this release.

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

The port group's hold buffers fell from 2,825 to 995. Three changes did it, each for a cause
that its run showed. The partition's hold repair padded every end that missed the 10 ps margin
by default, where the top pads only the ends under the margin (-hold_missed_only): the gated
netlist had 1,537 ends that met hold and missed only the margin. The margin itself fell to
6 ps, since the router's sign-off aim already holds what switching neighbours take and the
flat check now reads joined parasitics. The SRAMs' inputs (50 ps hold in a typical-only view)
took two to four buffers each, and now take the kit's delay cells, as the top's register files
do. The chains are stitched again by clock leaf after the tree is built (run record
"scan-order"), which cut the shift links from 420 buffers to 93.

==================  ========  ========
Group (FF)          pg-07     pg-08
==================  ========  ========
SRAM inputs         1,689     656
ingress inputs      538       208
scan links          420       93
north inputs        76        34
reset and scan_en   50        4
register to reg.    52        0
total               2,825     995
==================  ========  ========

At the top, the register files' inputs took 2,893 buffers in top-24. The split of their
clock (run record "regfile-hold") showed little real skew: the tree stage padded them on
placement estimates that read these paths about 20 ps worse than extraction. Each register
file's leaf now hangs one level higher, above its branch buffer, and the tree stage pads to
6 ps instead of 10. The routing stage pads only real misses on global routes (2 ps), because
every cell added there lands in the band's lowest rows, and the routed repair pads what
extraction finds under 5 ps. Ordering the top's chains by leaf saved only 36 buffers in a
trial and overflowed the first global route, so the top keeps its placement-band chains.

=====================  ========  ========
Group (FF)             top-24    top-25
=====================  ========  ========
register files         2,893     1,631
scan                   691       240
link ports             556       667
partition to top       243       540
crossings              163       147
AXI inputs             95        92
other                  53        46
total                  4,694     3,363
=====================  ========  ========

The specification's bar for this release is 2,500 at the top, so top-25 misses it by 863.
The partition-to-top group doubled: the gated partition's clock arrives up to 19 ps later at
its latest registers (latency 102 to 226 ps at SS, 89 to 207 ps in pg-07), and the top's
paths into its ports pay for the spread.

Routing margin
--------------

``make margin-top`` on top-25's tree database: no overflow as the stage runs and with every
layer's capacity cut by 5%, and 5 edges one track over at 10% (top-24: 0, 0 and 4). The band's
busiest layer is M6 at 67.6% of its free tracks (67.4%). The first trials of this top, with the
10 ps margin of top-24 and with the register files on their own leaves, overflowed after the
repairs (1 to 8 gcells one track over, all in the band's lowest rows); top-25 routed without
overflow at the first route and after repair, and detailed routing ended with no violation.

Power
-----

Sign-off's power check at TT with the workload, louvar_pg:

=====================  ========  ========
Share (mW)             pg-07     pg-08
=====================  ========  ========
total                  25.46     22.37
internal               11.24     8.65
switching              1.70      1.18
leakage                0.52      0.54
clock                  1.49      1.38
sequential             3.71      1.15
combinational          0.94      0.52
macro                  19.32     19.32
=====================  ========  ========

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

The release run from a fresh clone was not made, so neither layout is recorded as a release.
