Scan chains ordered by clock leaf, and the port group's hold buffers by cause
=============================================================================

Both levels stitch their eight chains by placement bands right after the first global
placement, before the clock tree exists. Neighbours in a chain then often sit on different
clock leaves, and a QN to SI step with no logic between two leaves takes hold buffers.
``order_scan_chains_by_leaf`` in ``flow/common/scan.tcl`` stitches each chain again once the
tree is built and before timing repair. A chain keeps its flops, its scan-in net, and the
buffers in front of its scan output. The flops on one leaf (the net on their CLK pins, so a
clock gate's output is a leaf too) follow each other, in a short path by location. The leaves
are visited on a short path from the chain's head to its tail, and each clock's leaves stay
together in the old order (at the top, ``clk_core`` and then ``clk_axi``). The proc traces the
chains in the netlist, holds them to ``scan_chains.txt``, and writes the record again in the
new order, so the stage can run a second time on the same placement. Chain lengths do not
change, and since every link is QN to SI, neither does each chain's polarity.

The chains keep their flop sets, because splitting leaves between chains costs little. In the
partition the 266 leaves appear as 339 runs over the eight chains, so giving each leaf to one
chain would save about 73 of the 331 links between leaves. At the top the 4,728 chained flops
form 589 runs.

Trials
------

Each level's clock tree stage was run from release 1.1's ``4_place.odb`` with the router, with
the same environment as the Makefile's ``layout`` call, once as released and once with the
proc called just before ``set_dont_use *_ASAP7_75t_SL`` ahead of the repairs. The released
runs gave the release's database exactly (2,502 hold buffers in the partition and 4,110 at the
top). The partition was then taken through the routing stage too, and its released run again
matched the release.

``scripts/hold_groups.tcl`` assigns every ``hold*`` instance to the path group of the worst
hold path through it, at FF. It now also takes the partition, whose groups are the scan chain,
SRAM inputs and outputs, ``rst`` and ``scan_en``, the ingress ports, the other north inputs,
output ports and register to register. Its report adds the five endpoints of each group that
missed most before their buffers. On the top's final database it gives the same figures as
the previous version. The clock tree and routing databases were read with placement
estimates, the release's final databases with their SPEF. For the partition it runs in the
router (``$(PNR)`` of ``tools/tools.mk``) as::

    DESIGN=louvar_pg PLATFORM_DIR=$FLOW_HOME/platforms/asap7 SDC_FILE=constraints/louvar_pg.sdc \
      HOLD_LAYOUT=build/louvar_pg/7_final.odb HOLD_SPEF=build/louvar_pg/7_final.spef \
      HOLD_REPORT_DIR=build/louvar_pg/reports $PNR -threads 4 -exit scripts/hold_groups.tcl

The proc's own lines, partition::

    scan: chain 3 holds 575 flops on 42 leaves in 42 runs, 849 um of links (3296 um before)
    scan: chain 5 holds 574 flops on 43 leaves in 43 runs, 866 um of links (2817 um before)

and top::

    scan: chain 7 holds 591 flops on 88 leaves in 88 runs, 1248 um of links (2744 um before)

Partition
---------

Hold buffers by group at FF (the placement database held none):

==================  =============  =============  =============  =============
Group               Tree, before   Tree, after    Route, before  Route, after
==================  =============  =============  =============  =============
scan chain          226            50             420            88
SRAM inputs         1,662          1,682          1,695          1,705
``rst``, scan_en    40             35             53             37
ingress inputs      468            466            538            534
north inputs        76             75             76             75
register            30             14             43             24
total               2,502          2,322          2,825          2,463
==================  =============  =============  =============  =============

The routing stage added 323 buffers before and 141 after, so the partition ends with 362
fewer, 12.8% of its hold buffers. Links between two leaves fell from 2,172 to 331 and
carried 33 buffers rather than 208 after the tree stage. No link within one leaf took a buffer.
The routing stage's port-register balancing later broke 31 of the links within one leaf by
moving port registers to other leaves. The chain wire fell from 15.4 to 6.6 mm.

Slack in ps, as the stage reports it on placement estimates (tree) or global routes (route):

=====================  =========  ========  ========  =========  =========
Run                    setup SS   hold SS   hold FF   instances  area um2
=====================  =========  ========  ========  =========  =========
tree, before           +6.5       +44.4     +10.1     26,507     9,157.5
tree, after            +7.5       +46.0     +10.1     26,313     9,145.5
route, before          +65.9      +44.4     +10.1     26,830     9,192.0
route, after           +72.2      +45.4     +10.1     26,454     9,168.1
=====================  =========  ========  ========  =========  =========

Detailed routing ended with no violation in both runs. ``scripts/check_floorplan.py`` passed
24 of 24 on the ordered tree and routing DEFs with the rewritten record, and
``scripts/scan_chains.py`` traced the same eight chains, 23,116 flops, with the same lengths
and polarities, through the ordered netlists of both levels.

Top
---

Hold buffers by group after the tree stage at FF. Eight of them come from the placement
stage, and the stage itself added 4,110 before and 4,074 after:

==================  =======  =======
Group               Before   After
==================  =======  =======
register files      2,893    2,923
scan chain          407      340
link ports          490      493
partition to top    139      135
clock crossings     81       84
AXI inputs          93       94
other               15       13
total               4,118    4,082
==================  =======  =======

The saving is small because links within one leaf also take buffers at the top. Repair had
made some chain flops low-Vt, whose QN comes 27 ps after the clock at FF, and that is under
the 10 ps uncertainty, the 8 ps hold time and the 10 ps repair margin together. After
ordering, 4,139 links within a leaf carried 196 delay cells and 581 links between leaves 156,
where the released order had 122 and 286. Setup at SS went from +22.7 to +54.3 ps, on a
reset path to ``u_pg0`` that the chains do not touch, so that is the repair's own variation.
Hold stayed at +32.4 and +32.2 ps at SS and +10.0 ps at FF.

The ordered top then stopped at the routing stage's first global route with 6 gcell edges one
track over, four in the lowest rows of the band above the partitions (x 239 to 407 um, y 154
to 157 um) and two at x 310 um, y 188 um::

    [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
    Error: route.tcl, 31 first route: global route left 6 congested gcells

Only one of the 108 nets through those gcells reaches an SI pin, and 102 are driven by
buffers that repair added. The repair took another course once the chains had changed (setup
moved by 31.6 ps), and the overflow is taken to follow from where its buffers landed. This was
not traced net by net. It is the thin margin in those rows that the run record "top-22 to
top-24" describes. The released top routed with no overflow from the same placement.

The partition's hold buffers by cause
-------------------------------------

The release 1.1 partition (pg-07) holds 2,825 hold buffers, all ``BUFx2`` or ``BUFx4``,
because the partition's stages do not free the kit's delay cells for hold repair as the top's
do. On the final database with its SPEF at FF:

=================  =======  =========  ==========  ====================================================
Group              Buffers  Endpoints  Worst miss  Cause
=================  =======  =========  ==========  ====================================================
SRAM inputs        1,689    549        -22.1       the memory view's 50 ps hold, flop to pin
ingress inputs     538      140        -31.1       minimum input delay 0 at the mean arrival
scan chain         420      378        -23.0       chain order, 400 of them on links between leaves
north inputs       76       27         -21.9       minimum input delay 0 at the mean arrival
``rst``, scan_en   50       40         -0.3        minimum input delay 0 at the mean arrival
register           52       47         +10.2       skew between leaves, 13 to 25 ps, and the margin
=================  =======  =========  ==========  ====================================================

The miss is the worst endpoint's slack without its hold buffers, in ps. Its usual form, from
the worst paths of each group:

* SRAM inputs. An ingress row register is clocked at 96.8 ps (early) and the SRAM at 104.6 ps
  (late), so the skew is only 8 ps, and CRPR gives back 6.8 ps. The hold time of 50 ps in
  the typical-only view plus 10 ps of uncertainty is what clock to QN (37 ps) and the short
  wire cannot cover. The tree's tap one level above the leaves clocks the SRAM only about
  2 ps before its row registers at FF, because the wire to its pin takes 11.6 ps. The cause
  lies in the memory's view, and the tree can only ease it with a branch of its own for the
  SRAMs. The kit's delay cells would also cut the count, as they did for the top's register
  files.
* Ingress, north and control inputs. The input delay of 0 is referenced to a register
  clocked at the mean (101.0 ps early), while the capturing register is clocked at
  121.1 ps late. About 9 ps of that is the register being later than the mean, and about
  11 ps is the 5% late derate on one side against the early derate on the other, with no
  reconvergence credit between two different clock paths. With 10 ps uncertainty and 7.9 ps
  hold, the path needs about 22 ps beyond its port buffer, and the repair gave it four
  ``BUFx4`` or ``BUFx2``. The cause
  is in the constraints (``constraints/louvar_pg.sdc``: minimum delays of 0 on every port,
  measured from the mean arrival). The same holds at the top's link ports.
* Scan chain. A QN to SI step with the launch clocked at 98.4 ps early and the capture at
  112.4 ps late, 6.8 ps CRPR, meets hold by about 8 ps without a buffer and is padded to the
  10 ps margin. Its cause is in the tree and the chain order, and ordering removes it. The 19
  buffers between ``scan_in`` and each chain's first flop come from the constraints, from the
  minimum input delay of 0.
* Register. Paths with no logic between leaves 13 to 25 ps apart (for example ``limit_q[5]``
  to ``voq_limit_q[5]``) meet hold and are padded to the margin. The cause is the tree.

About 2,370 of the 2,825 buffers therefore stem from the constraints and the memory view, and
about 450 from the tree and the chain order.

Not checked
-----------

* Hold in the ``shift`` mode. The stages repair the functional mode only, and sign-off's
  ``shift`` figures were not run on these layouts. No sign-off check was run on any trial,
  and the figures above are the router's own.
* The ordered partition was not finished. The top stopped at its first global route, and its
  ECO and routed repair were not reached.
* Equivalence of the ordered netlists and the scan shift simulation were not run. The chains
  were traced only.
* No clock-gated layout exists yet, so a gate's output as a leaf was exercised only as a net
  on CLK pins, never on a real gate.
* ``check-floorplan-pg`` compares the record with ``4_place.def``. Once the tree stage has
  rewritten the record that comparison fails (16 broken chains on the released placement), so
  the check must read the layout of the stage that last wrote the record.
