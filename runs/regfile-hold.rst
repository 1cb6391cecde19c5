Register file hold buffers: clock split and an earlier register file clock
==========================================================================

The 16 register files of the top (``fakeregfile_128x64``) take 2,893 of the 4,694 hold buffers of
top-24, on 1,279 of their 1,280 inputs. Their view has a 50 ps hold at every corner, and
``scripts/hold_groups.tcl`` reads the capture clock's late arrival 37.3 ps after the launch clock's
early arrival at FF, on average and before reconvergence credit. This record splits that figure,
names the cause and tries one change of the clock tree stage.

Clock split
-----------

``scripts/regfile_clock_split.tcl`` reads the top's final netlist and SPEF with the partition's
timing views, one corner a session, takes the worst hold path into every register file input and
splits the late-to-early difference at the two clock pins into four parts. The tree part is the
nominal difference below the last pin that both clock paths share (the common pin). The spread is
the nominal difference between the late and the early path down to the common pin. The last two
are the derates above and below the common pin. The timer's reconvergence credit must equal spread
plus shared derate for every path, or the script fails::

    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 TOP_DIR=build/louvar_sch PG_VIEWS=build/louvar_pg/abstract \
      SDC_FILE=constraints/louvar_sch.sdc SPLIT_CORNER=FF sta -no_splash -exit scripts/regfile_clock_split.tcl

On release 1.1 (top-24), means over the 1,280 inputs in ps:

======  ====  ====  ======  ======  ========  ======  ====  ===============
Corner  Skew  Tree  Spread  Shared  Unshared  Credit  Net   Hold check
======  ====  ====  ======  ======  ========  ======  ====  ===============
FF      37.3  3.3   6.1     23.2    4.7       29.3    8.0   50.0, no derate
SS      58.5  5.3   10.1    35.8    7.2       45.9    12.5  50.0, no derate
======  ====  ====  ======  ======  ========  ======  ====  ===============

So 29.3 ps of the 37.3 ps at FF are given back by the credit. The spread comes from the core clock
mux gate, which takes the PLL clock on two pins through two different buffers, so that the late and
the early path pass different pins before they join. What the hold check pays for is 8.0 ps: 3.3 ps
of real tree skew and 4.7 ps of derate on the unshared part. The register file's own 10% derate
does not enter, since the view has no clock arc and the derate does not reach its hold check
(the view column is 0.0 at both corners).

The tree builder takes the register files' clock pins as sinks with the flops. Each pin gets a leaf
buffer of its own (``BUFx12``, one 25 fF pin) on the level-10 branch that also clocks the egress
registers writing the file. For 12 of the 16 files the common pin is that branch buffer, one stage
above both the file and its writers, so the shared path is already as long as it can be short of a
common leaf. Files 6, 9 and 12 are written partly from registers on other branches (common pin 3
to 7 stages up) and show the largest net skew (17.0, 11.0 and 14.2 ps at FF).

Cause
-----

The hold buffers are not driven by tree skew. At FF the writers' clock-to-output and wire give
about 50 ps (38.0 ps to ``QN`` and 12.9 ps through an inverter for ``low_word[5]`` of egress 3), against
the view's 50 ps hold plus 10 ps of uncertainty and the 8 ps net skew. On the final SPEF the inputs
keep a mean hold slack of 52.2 ps with 58.6 ps of hold cells in the path, so they would miss by
about 6 ps without them. The clock tree stage sizes those cells on placement estimates, which read
these paths about 20 ps worse than extraction: before its hold repair the register file inputs stood
at a mean of -22.1 ps at FF (worst -39.4 ps, 1,272 of 1,280 under the 10 ps margin), and after it at
+31.6 ps, which extraction then turned into +52.2 ps.

Change tried
------------

To remove the miss the files must be clocked ahead of their writers by more than the net skew. The
change hangs each register file leaf one level higher, from the input of its branch buffer, after
the tree is built (``flow/top/cts.tcl``, section "Register file clocks"). The clock tree stage was
run with the router on a copy of top-24's placement (``4_place.odb``), once as it stands and once
with the change, and ``scripts/hold_groups.tcl`` was run on each stage's DEF at FF with placement
estimates.

==============================================  =====================  =======================
Figure (clock tree stage, placement estimates)  Unchanged              Register file leaves up
==============================================  =====================  =======================
hold cells added by the stage                   4,110                  3,107
register file inputs                            2,893                  1,892
scan shift (SI pins)                            407                    386
link ports                                      490                    422
partition to top                                139                    188
clock crossings                                 82                     87
AXI inputs                                      92                     92
other                                           15                     48
setup WNS, SS (ps)                              +22.7                  +26.3
hold WNS, FF and SS (ps)                        +10.0, +32.4           +10.0, +32.2
register file hold at FF, mean and worst (ps)   +31.6, +11.7           +31.0, +10.6
late minus early at the file inputs, FF (ps)    46.2                   29.0
top flops at SS, mean and range (ps)            511.6, 508.3 to 515.0  520.0, 512.2 to 534.6
register files at SS, mean (ps)                 513.5                  492.5
egress port registers from their mean, SS (ps)  3.3                    11.1
flat insertion estimate at SS (ps)              478.5 to 537.2         478.5 to 537.2
==============================================  =====================  =======================

Arrivals are midway between early and late from ``u_pll/clk_out``, each corner in a session of its
own. The flat estimate adds the partition's sinks 134.2 to 181.3 ps behind its clock pin (the flat
check of top-24 at SS) to the stage's arrival at ``u_pg0/clk`` to ``u_pg3/clk``. Its ends are
partition registers in both runs, so the insertion (limit 595 ps) and the skew (58.7 ps against
100 ps) are unchanged.

The change saves 1,003 hold cells at the stage, 1,001 of them at the register files. It does not
come free. The moved leaves add wire to the level-9 nets, which makes the top's flops 8 ps later on
average and spreads them by 22 ps instead of 7 ps. The partition-to-top and other groups grow by 82
cells, and the egress port registers stand 11 ps from their mean at the stage, where top-24 had
3.3 ps at the stage and 18.1 ps after routing against the 25 ps of the plan.

Two other forms were tried and dropped. One leaf for both pins of a file, driven from the upper net
near the file, left 3,515 cells (the leaf drives 50 fF). The same leaf placed beside the upper
buffer left 6,210, because its long wire made the files 39 ps later at SS instead of earlier.

Not checked
-----------

Only the clock tree stage was run. Routing, the routed repair, the ECO stage and sign-off were not
run on the change, so the final hold cell count, the egress port skew after routing and the flat
clock check are not known. ``scripts/hold_groups.tcl`` counts the stage's cells on OpenROAD's
placement estimates, not on the router's, which the stage's own repair used. The split script
takes the 10 ps hold uncertainty of the specification to read the timer's credit; a copy of the
constraints with 20 ps made every path fail the credit check (exit 1), and a missing SPEF or corner
stops it with exit 2. The register files' writers are ungated in this release. Once clock gates
stand at the leaves, a gated writer is clocked later, which helps these holds, so the ungated
writers stay the ones an earlier file clock has to beat.
