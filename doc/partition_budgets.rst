Partition budgets
=================

Every port of ``louvar_pg`` goes into a flop or comes from one, so a budget only has to split
one clock period between the partition and the top. The top gets what its wires need and
leave the partition the rest. The numbers are written as the partition's port delays, counted
from the mean clock arrival at the partition's registers, and they are the same for all four
copies. The top balances its own registers to the partitions' flops, so that mean arrival is
also the top's.

The wire estimate is 0.7 ps/um for a repeated wire on M4 to M6 at SS with the 5% derate. It
comes from the plan's clock trunk, whose 470 um RVT run takes about 330 ps. A top register
costs about 60 ps (clock to output, or setup at the far end), and 40 ps more covers the buffer
at the partition's edge and the slew there. The sum is rounded up to the next 50 ps.

=================================================  =========  ========================  =========  =================
Ports                                              Direction  Far end                   Wire (um)  Budget (ps)
=================================================  =========  ========================  =========  =================
``in_valid``, ``in_sop``, ``in_eop``, ``in_data``  in         ingress pins, south edge  under 10   500
``in_credit``, ``in_ready``                        out        ingress pins, south edge  under 10   500
``gnt_valid``, ``gnt_port``                        in         grant register, centre    up to 300  350
``req_vector``                                     out        request register, centre  up to 300  350
``dep_valid``, ``dep_data``                        out        crossbar input register   50 to 100  200
``cfg_voq_limit``                                  in         registers, west column    up to 550  500
``evt_drop``                                       out        drop counters, west       up to 550  500
``rst``, ``scan_en``                               in         reset flops, west column  up to 550  500
``scan_in``, ``scan_out``                          in, out    neighbouring partition    about 20   30% of the period
=================================================  =========  ========================  =========  =================

The ingress ports have no top register. The link layer's 470 ps in each direction comes
straight through, and 30 ps is added for the top's port buffer and the few micrometres from
the die edge to the partition's pins. For example, ``in_data[37]`` of ``u_pg1`` arrives at
470 + 30 = 500 ps, which leaves the partition 1,176 - 500 - 35 = 641 ps of the period after
uncertainty to reach its input flop.

The grant register sits with the wavefront at the centre of the top band. The outer
partitions are up to 300 um away, so the grant needs 60 + 0.7 x 300 + 40 = 310 ps, rounded to
350 ps. The request vector runs the same way back. The departure bus only climbs 50 to 100 um
to the crossbar's input registers above the partition, so 60 + 70 + 40 = 170 ps, rounded to
200 ps, is enough for it.

``cfg_voq_limit``, ``evt_drop``, ``rst`` and ``scan_en`` come from or go to the west column.
The east partition is up to 550 um from it, which gives 60 + 385 + 40 = 485 ps, rounded to
500 ps. The VOQ limit is launched by ``clk_axi``, and the timed path between the two clocks
is one core period, because every ``clk_axi`` edge falls on a ``clk_core`` edge. ``scan_en``
is static in functional operation, but it is timed like the reset in ``func``, so that the
flow repairs hold on the shift paths as well.

In ``shift`` every port takes 30% of the 10 ns test period, and in ``func`` the scan ports
take 30% of the core period. Every minimum delay is 0, so hold is checked as if the far
register were clocked at the mean arrival with no wire at all. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF, as at the top's own ports.

Clock split
-----------

The specification allows 595 ps of insertion delay from ``u_pll/clk_out`` to every flop and
memory of both levels (714 ps for ``clk_axi``), with 100 ps of skew. The top's part runs from
the PLL at the west end of the top band through the core clock mux and the root buffer to the
four ``clk`` pins on the partitions' north edges. The farthest pin, that of ``u_pg3``, lies
about 520 um of trunk from the PLL. Inside
the partition the pin feeds two trunk buffers, one in each logic column, and a tree below each.

The partition's part is set by its own tree, which the signed-off partition fixes: its sinks
lie 138.1 to 185.5 ps after its ``clk`` pin in top-21 and 134.2 to 181.3 ps in top-24. The top's part is set by
the depth of its tree. The pins hang below the sixth level of the top's tree and are delayed so
that the partitions' registers arrive with the top's own, which are four levels deeper; the
pins therefore move with the top's placement: 312.2 to 325.5 ps in top-21 and 335.7 to
352.8 ps in top-24, whose input registers take more rows.

The top gets 370 ps to each ``clk`` pin and the partition 225 ps from its pin to its last
sink, 595 ps in all. That leaves the top 17 ps over the latest pin measured so far and the
partition 39 ps over its latest sink. The split was first 345 ps and 250 ps, derived from
top-21 alone; top-24 put ``u_pg0/clk`` at 352.8 ps and ``u_pg1/clk`` at 347.9 ps, over that
share, while the whole path stayed within 595 ps and 100 ps of skew, so the split was derived
again from both builds. Pulling the pins earlier instead would put the partitions' registers
ahead of the top's and take the hold slack of the departure bus (+8.5 ps at FF in top-24). The
flat clock check (``check-clocks``) fails a layout in which any pin or any partition's tree
takes more than its share, and it measures the whole path against 595 ps, 714 ps and 100 ps as
well.

The clock gates of release 1.2 sit inside the partition's share: the tree builder balances the
registers behind a gate against the free ones, and the partition's sinks came 11 ps later
than in top-24 (table below). The split therefore stands as derived. From release 1.2 the
flat check reads both levels' parasitics joined across the partition pins, which puts the
clock at the partitions' registers 22 to 29 ps later than the reading of top-24 on its own
SPEFs gave (run record "flat-join"); the top-24 column is that earlier reading.

====================================  ==========  ==============  ==============
Part of the path (SS)                 Share (ps)  top-24          top-28
====================================  ==========  ==============  ==============
PLL output to the ``clk`` pins        370         335.7 to 352.8  311.4 to 320.2
``clk`` pin to the partition's sinks  225         134.2 to 181.3  144.2 to 192.7
PLL output to any sink, ``clk_core``  595         471.0 to 533.0  437.0 to 529.7
PLL output to any sink, ``clk_axi``   714         511.0 to 514.4  514.8 to 517.6
Skew over both clocks and levels      100         62.1            92.7
====================================  ==========  ==============  ==============

The register files are clocked two tree levels above their leaves in top-28, to spare hold
cells at their inputs, and they set the earliest arrival (437.0 ps), which takes the skew
from 62.1 to 92.7 ps.

The top's own registers are balanced to the partitions' registers rather than to the pins, so
that a port path sees about the same clock at both ends. For example, in top-24 the registers
behind the ingress ports of ``u_pg0`` arrive at 522.8 ps on average, and the top's egress
registers at 507.3 ps.

Measured slack
--------------

The table gives the worst flat slack through each port group of each copy, setup at SS and
hold at FF, in functional mode with extracted parasitics of both levels. It is written by
``scripts/budget_table.py`` from the flat timing check of run top-24, the layout of release
1.1, which fails the layout if any entry is negative.

=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========
Port group         u_pg0 setup  u_pg1 setup  u_pg2 setup  u_pg3 setup  u_pg0 hold  u_pg1 hold  u_pg2 hold  u_pg3 hold
=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========
``ingress_in``     +267.3       +267.5       +284.2       +291.1       +42.4       +43.4       +45.2       +52.6
``ingress_out``    +327.4       +333.4       +346.4       +343.8       +90.5       +84.7       +76.8       +83.2
``grant``          +259.1       +474.7       +498.8       +212.3       +194.8      +108.8      +105.7      +205.2
``request``        +729.5       +776.6       +765.6       +724.8       +23.7       +10.7       +16.5       +24.8
``departure``      +910.2       +904.3       +876.4       +913.0       +8.5        +10.0       +23.7       +10.8
``voq_limit``      +657.3       +559.7       +395.3       +286.9       +101.0      +164.3      +237.9      +266.4
``drop_events``    +786.8       +589.3       +336.7       +289.4       +28.2       +50.8       +147.6      +297.0
``reset_scan_en``  +280.5       +285.0       +286.5       +261.9       +235.8      +229.8      +230.9      +244.7
``scan``           +348.0       +559.9       +559.9       +584.3       +53.9       +106.9      +96.1       +50.1
=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========
