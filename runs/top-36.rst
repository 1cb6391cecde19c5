top-36: the register file lead settled in passes
================================================

Release 1.3.3's top (top-35) holds 4,092 hold buffers against the bar of 2,500, and 2,101 of
them sit at the register files' inputs. Release 1.3.2's top (top-34) held 2,061. Release 1.3.3
changed only supply shapes, but the top's synthesis read the port group's slightly changed
timing views and the top was placed anew, so the clock tree stage's register file lead step ran
on a new tree. This record gives the cause, the change and the trials, all on top-35's
placement and netlist in the project's build folder at four threads.

Cause
-----

Each register file's two clock pins sit on leaves of their own. The lead step of release 1.3.3
hung every such leaf two levels up, straight on the upper net, and then went through the files
in name order, hanging a file one level lower while it stood more than 85 ps
(``register_file_skew``) ahead of the top's latest register on placement estimates. That left
1 of the 32 leaves on its own branch, 24 one level up and 7 two. On the routed top SPEF at SS,
8 of the 16 files led their earliest writers by less than 16 ps (-4.4 to 15.4 ps), and at FF
by 5 ps or less, so the files' 50 ps hold was paid in delay cells.

Two things made the step lower files that had room:

* a leaf hung straight on an upper net loads that net with its long wire to the file, and every
  register under the net gets later. With all 32 leaves hung that way three levels up, the top's
  registers spread over 611.6 to 673.3 ps on estimates; behind a buffer at the net's driver,
  over 590.1 to 608.6 ps. The latest register that the step measured against was itself moved
  by the leaves it was placing;
* each file was judged once, on a tree that later moves changed. ``g_egress[12]``'s write clock
  was lowered at 67.0 ps ahead and ended the stage 23.7 ps ahead. The levels are a whole buffer
  stage apart, up to 60 ps at the top's upper levels, so one level lower lost most of the lead.

Change
------

Commit ``24d9831`` gives each leaf a list of steps: each level up to ``register_file_lift`` (3)
through one to ``register_file_delays`` (4) delay buffers (``BUFx4`` in the tree's low-Vt
flavour), and last its own branch. The first buffer stands beside the driver of the level's net
and drives the wire to the file. Every leaf starts at its highest step. Up to
``register_file_passes`` (4) passes first move each file that stands more than 85 ps ahead
down its steps, then try each leaf one step up again, the least ahead first, and keep a move
only if that file stays within the limit; the last pass only moves down. The new nets take the
upper net's routing rule. The nets above a leaf are collected only up to the first cell that is
not a buffer, so that no file is hung above a clock gate or clock mux.

On top-35's placement the step settles in two passes: all 32 leaves hang three levels up, 24
through one delay buffer and 8 through two (40 buffers), 20.1 to 84.5 ps ahead of the latest
top register on estimates.

Trials
------

=================================================  ======  ==========  =====================
Run, on top-35's placement                         hold    flat skew   result
=================================================  ======  ==========  =====================
top-35, one pass, two levels, no buffers           4,092   88.2 ps     release 1.3.3
top-36a, passes, two levels, no buffers            3,500   not run     1,544 at the files
top-36b, as 36a with buffers beside the leaves     --      --          1 gcell over after the
                                                                       routed repair, stopped
top-36c, three levels, first buffer at the driver  2,174   --          flat check failed
top-36d, as 36c, nets named apart, upper rule      2,196   92.4 ps     passed
top-36, as committed                               2,233   91.3 ps     passed
=================================================  ======  ==========  =====================

In top-36a, 11 leaves went back up a level, but files 0, 1, 2 and 12 stayed one level up, 22.7
to 32.1 ps ahead, because two levels up put them over the limit: the step between the levels
there was more than 53 ps. In top-36c the new nets had their buffers' names, and the joined SPEF lost
their loads (``36 drivers with loads outside their parasitics``), so the flat check failed with
skew 112.7 ps. top-36d and top-36 place the same steps (top-36 collects the nets without moving
the leaves first, which changes the order of the nets' pins) and differ only after the tree.

Before and after
----------------

==============================================  ==================  ==================
Figure                                          top-35              top-36
==============================================  ==================  ==================
hold buffers, final DEF                         4,092               2,233
files' lead over their earliest writers, SS     -4.4 to 67.7 ps     26.3 to 69.8 ps
skew, flat at SS                                88.2 ps             91.3 ps
clk_core insertion, flat at SS                  444.4 to 532.6 ps   437.3 to 528.5 ps
port-register skew, SS and FF                   19.5 and 16.2 ps    15.0 and 10.2 ps
router at finish, SS setup and FF hold          +53.7 and +5.2 ps   +67.1 and +5.2 ps
routing margin, 0, 5 and 10% less capacity      0, 2 and 4 edges    0, 4 and 28 edges
==============================================  ==================  ==================

The leads are the write clock against the earliest write-data register on the top's routed SPEF
(the partitions are not in that path). The hold buffers by group, at FF on the final DEF with
``7_final_FF.spef`` (``scripts/hold_groups.tcl``)::

    group            top-35   top-36
    crossings           341      257
    scan                259      218
    register files    2,101      567
    AXI inputs           95       93
    link ports          734      392
    partition to top    471      599
    other                91      107
    total             4,092    2,233

The 32 edges over capacity in the margin runs lie at x = 304.4 to 331.7 um and y = 163.0 to
189.2 um, 26 of them at x = 304.4 to 315.2 um, where the repairs' repeaters at the band's centre
gather (492 of them in x = 300 to 318 um, y = 166 to 192 um, and 545 there in top-35). The margin
has no target, and this was not mended.

Checks
------

The new own check ``make check-hold-buffers`` counts the cells whose names begin with hold in
each level's final DEF. On release 1.3.3's layouts it fails::

    FIGURE hold_buffers_louvar_sch 4092
    CHECK HOLD BUFFERS FAIL louvar_sch: 4092 hold buffers, at most 2500

and on top-36 it passes with 2,233. Sign-off and the own checks of top-36 are in run record
"Release 1.3.4". Sign-off of the trials was not run, apart from a sign-off of top-36d in a
scratch folder, which was not used for any figure.
