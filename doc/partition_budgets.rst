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

The clock reaches the partition's ``clk`` pin 290 ps after ``u_pll/clk_out`` at most, and the
tree inside takes 270 ps at most. In the partition the pin feeds two trunk buffers, one in
each logic column, and a tree below each. After routing, the registers behind the ingress
ports arrive 199 ps after the ``clk`` pin on average at SS and those behind the north ports
188 ps, each group within 19 ps of its own mean.
