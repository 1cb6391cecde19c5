top-29 and top-30: clock gates at the top, and a channel above the partitions
=============================================================================

The top was synthesized again with clock gates and laid out on the views of pg-09 (the port
group of release 1.2, unchanged), in the project's build folder and in scratch copies of the
repository with build folders of their own, all at four threads. top-29 names the trials with
the gated netlist on the floorplan of top-28 (commits ``d346d69`` and earlier states of
``8cb96bb``), top-30 the layout with the channel above the partitions (commit ``8cb96bb``),
which the release 1.2.1 run rebuilt.

Synthesis with gates
--------------------

Synthesis had given the top no gate ("no enable can be taken"): it takes no enable behind logic
between the point where a clock is created and its registers, and every top clock is created
at the PLL's output or a port and passes a test clock multiplexer (run record "pg-08, pg-09
and top-25 to top-28"). The multiplexers are kept modules in synthesis, so for synthesis alone
the constraints now create ``clk_core``, ``clk_axi`` and ``clk_ref`` on the wrappers' outputs
(``SDC_CLOCK_ROOTS=mux_outputs``), with the same periods. The top then takes 70 gates over
1,058 of its 4,788 register bits, none keeping a multiplexer:

=============================================================  ======  ==============
Registers                                                      gates   bits
=============================================================  ======  ==============
scheduler: request matrix (256), select, port-code and grant   35      482
words (192), free flags (32), base diagonal (2)
egress FIFOs: low data word                                    32      512 (32 each)
crossbar: select registers                                     3       64
=============================================================  ======  ==============

Synthesis's note counts 41 bits whose enables are late or untimed and 2 in sets under four.
1,027 register bits whose cells show an enable stay ungated in all (egress FIFOs 480, drop
counters 256, scheduler 118, AXI block and registers 140, crossbar 16, PLL sequencer 16, reset
1; 951 of them with a synchronous reset); the note names no reason for most of them, and that
was not traced further.

The same work found two faults of the constraints as synthesis read them. Synthesis reports a
command that fails inside an ``if`` block as a warning and skips the rest of that block.
Before mapping, the multiplexer wrappers have no cells, so ``clock_mux_output`` raised an
error: ``clk_axi`` was never created, the rest of the clock block (``clk_ref``, the forwarded
clocks) was skipped, and the block of port delays and exceptions stopped at the AXI ports,
which name ``clk_axi``. In release 1.2's synthesis only ``clk_core`` existed, the AXI domain's
207 registers were untimed and the resets and crossings unbounded. With every clock created at
the wrappers, the same block stopped further on, at the hold exception from the PLL's
``lock``, which synthesis refuses. The synthesis branch now creates every clock at the wrappers,
and the hold exception on ``lock`` is left out in synthesis, which times no hold; sign-off and
layout read the file as before. Synthesis meets its estimate with 19 ps to spare (21,110 cells
by its own count; 22,045 in release 1.2, with its multiplexers).

Routing of the gated top
------------------------

On top-28's floorplan every gated trial stopped in the routing stage: the global route ran over
capacity on M4 at one to seven gcells, at the first route or after the repairs, always in the
band's lowest rows (y = 153.9 to 161.9 um), mostly at x = 396 to 399 and 458 to 461 um (above
``u_pg2`` and at ``u_pg3``'s west edge) and at 237 to 245 um (above ``u_pg1``).

Reading the clock-tree databases gave the cause. Signal nets that lie wholly within the lowest
rows (y = 153.4 to 158.5 um) summed 60.5 mm of horizontal span in the gated top, against
30.7 mm in top-28 and 32.4 mm in the same netlist without gates; nearly all of it was chains of
repeaters of the repairs, 55 um apart, along the rows of the crossbar's input registers, on the
way from those registers to the crossbar's multiplexers in the middle of the band. The chains
doubled in the clock-tree stage (24 to 49 mm): its setup repair found 78 ends failing by up to
98.8 ps (into ``u_pg3/rst``, the partitions' ``cfg_voq_limit`` and the crossbar's select
registers) and removed 1,326 buffers and put in 959. Beside the chains stood the scheduler's
request registers, which the placer puts right above the partition pins that feed them.

Trials on the gated netlist (first route / after the repairs, gcells over capacity):

=================================================================  ==============  ===========
Trial                                                              first route     after
=================================================================  ==============  ===========
gates, no copies                                                   0               2
gates copied by place (below)                                      2               -
no gates, same synthesis constraints                               0               2 (3 with a full route)
gates in the egress FIFOs only                                     0               1
no gates in the scheduler                                          0               7
copies, M4 keeps 15% instead of 20% for detailed routing           2               -
copies, routability-driven global placement                        2 (unchanged)   -
copies, placement draws 6, 7 and 8                                 0, 2, 0         7, -, 1
copies, input registers in 20 rows instead of 12                   2 (unchanged)   -
copies, input registers 2.16 um above the partitions (draws        0, 0, 1         0, 0, -
default, 6, 7)
copies, no cells in the lowest 2.16 um (draws default, 7, 8)       0, 0, 0         0, 0, 1
=================================================================  ==============  ===========

The routability-driven placement and the extra input-register rows changed nothing: the
placer saw no congestion before the repairs, and the registers still filled the lowest rows
first. Raising the input registers cleared the rows above ``u_pg2`` except where the
scheduler's request registers stood (draw 7). Keeping every cell out of the lowest 2.16 um over
the partitions' width, eight rows, which the floorplan now removes before taps are placed,
cleared both routes on the default draw and on draw 7; on draw 8 one gcell at (238.3, 156.2) um,
just above the channel, stayed one track over after the repairs. The release uses the default
draw, and runs repeat exactly at four threads. After the repairs the tightest area of the
default draw fills 100% of what detailed routing can take (GRT-9011), so the margin there is
thin; ``make margin-top`` measures it on the first route (Release 1.2.1).

The routing stage now closes the incremental session after the repairs and routes the whole
design again, as the router's guide orders the steps, before the check; in the trials neither
form was clean on every draw.

Gate copies
-----------

Synthesis groups a gate's registers by enable and bit, not by place: in top-29 the gates of
the scheduler's request matrix held registers up to 213 um apart, and a gate then drives a tree
along the band instead of one leaf cluster. Before the tree is built, each gate whose registers
span more than 40 um (the tree's cluster diameter) is copied: its registers are halved about
the median of the longer side until each group spans 40 um or fewer (or holds fewer than
eight), and each group after the first gets a copy of the gate on the same clock, enable and
test enable, at the group's centre; the gate moves to the centre of the first. In top-30, 9
gates got 18 copies. The tree's wire fell from 11,611 um (gates, no copies) to 10,917 um
(9,747 um in top-28 without gates). Sign-off's equivalence check passed on the netlist with
the copies (6 of 6 items, with ``scan_en`` = 0).

The gate check takes a copy for its gate only after checking that its enable and test enable
come from the gate's own nets (through any buffers) and that its clock is behind the same
gate, if any. ``make check-clock-gates-copy-fault-top`` gives one copy another gate's enable on
the clock-tree database, and the check fails ("differ on ENA").

Checks on top-30 before the release run
---------------------------------------

A sign-off run of the top's structure, placement, equivalence, electrical, slack, corners and
clocks checks (not ``--record``) passed all seven: setup +177.9 ps, hold +5.5 ps.
``make check-clock-gates-top`` passed (4,792 clock sinks behind the gates that synthesis gave
them) and its fault case failed as it must.
