Partition budgets
=================

Every port of ``louvar_pg`` goes into a flop or comes from one, so a budget only has to split
one clock period between the partition and the top. We give the top what its wires need and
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
about 520 um of trunk from the PLL, and the top balances the other three pins to it. Inside
the partition the pin feeds two trunk buffers, one in each logic column, and a tree below each.

We give the top 345 ps to each ``clk`` pin and the partition 250 ps from its pin to its last
sink, 595 ps in all. The flat clock check (``check-clocks``) fails a layout in which any pin
or any partition's tree takes more than its share, and it measures the whole path against
595 ps, 714 ps and 100 ps as well.

====================================  ==========  ==============
Part of the path (SS, run top-21)     Share (ps)  Measured (ps)
====================================  ==========  ==============
PLL output to the ``clk`` pins        345         312.2 to 325.5
``clk`` pin to the partition's sinks  250         138.1 to 185.5
PLL output to any sink, ``clk_core``  595         451.4 to 511.0
PLL output to any sink, ``clk_axi``   714         476.6 to 481.3
Skew over both clocks and levels      100         59.6
====================================  ==========  ==============

The top's own registers are balanced to the partitions' registers rather than to the pins, so
that a port path sees about the same clock at both ends. For example, the registers behind the
ingress ports of ``u_pg0`` arrive at 498.2 ps on average, and the top's egress registers
at 496.0 ps.

Measured slack
--------------

The table gives the worst flat slack through each port group of each copy, setup at SS and
hold at FF, in functional mode with extracted parasitics of both levels. It is written by
``scripts/budget_table.py`` from the flat timing check of run top-21, which fails the layout
if any entry is negative.

=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========
Port group         u_pg0 setup  u_pg1 setup  u_pg2 setup  u_pg3 setup  u_pg0 hold  u_pg1 hold  u_pg2 hold  u_pg3 hold
=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========
``ingress_in``     +299.7       +306.4       +307.4       +298.9       +38.1       +40.3       +37.8       +45.5
``ingress_out``    +339.3       +345.3       +345.0       +337.9       +86.4       +76.0       +78.4       +88.6
``grant``          +352.4       +452.1       +455.1       +383.9       +199.1      +114.1      +109.0      +197.2
``request``        +769.3       +782.2       +777.2       +693.8       +17.1       +27.3       +17.6       +16.2
``departure``      +902.0       +878.4       +860.3       +892.9       +3.6        +9.7        +13.7       +4.9
``voq_limit``      +596.8       +524.0       +363.4       +251.6       +134.3      +182.9      +242.0      +286.4
``drop_events``    +779.8       +513.3       +363.2       +392.4       +24.4       +93.6       +162.1      +193.4
``reset_scan_en``  +232.2       +461.4       +367.3       +265.4       +255.0      +155.4      +196.5      +243.4
``scan``           +380.1       +567.6       +576.2       +590.4       +63.6       +98.4       +92.3       +43.3
=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========
