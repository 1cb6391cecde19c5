Flat timing with both levels' parasitics joined at the partition pins
======================================================================

Release 1.1's flat check, clock check and hand-off read-back link both netlists hierarchically
and read the top's SPEF and, once for each copy, the partition's SPEF with ``read_spef -path``.
Every figure below comes from release 1.1's final databases of ``louvar_pg`` and
``louvar_sch`` (pg-07 and top-24), their router SPEF and release 1.1's constraints.

Cause
-----

Release 1.1's session, run again in OpenROAD on the same files with
``report_parasitic_annotation`` added, gives for ``func`` at SS::

    Found 887 unannotated drivers.
    Found 694 partially unannotated drivers.

The 887 are the 864 output buffers of the copies (216 a copy), which drive every boundary net
that leaves a copy, and 23 drivers whose net reaches no load (unused carry outputs and a tie
cell in each copy). The 694 are the top's drivers of the other boundary nets, whose loads inside
the copies are missing. Among them are the four leaf buffers ``clkbuf_leaf_0_net11397`` to
``clkbuf_leaf_3_net11397`` that drive the copies' ``clk``. All 1,558 boundary nets
(864 + 694) were therefore timed without their whole network. OpenROAD's hierarchical link keeps each boundary net twice, as a flat net
and as a net of the top module. ``read_spef`` at the top files the net's parasitics under the
flat net, and the timer looks a driver's parasitics up under the module net, so the parts read
at the top are never found. A probe on ``_23897_/Y`` (the top's driver of ``u_pg1/gnt_valid[2]``)
showed the two objects with the same name ``_06683_``.

Joining the two parts does not help in OpenROAD. The joined SPEF below, read once at the top,
left 1,581 drivers unannotated there. ``read_spef -reduce`` files a reduced model under each
driver and gave 23, but the SDC's ``set_load`` then drops the model of every output port net
(``output10789/Y`` to ``eg_data[0]`` timed with 10.00 fF and no wire), and a second read after
the SDC moved the egress registers' clock by 50 ps. Neither was kept.

Fix
---

``scripts/join_spef.py`` joins the top's SPEF with the partition's SPEF of each copy into one
SPEF of the plane: the top's nets as they are, each copy's nets under its path, and each
boundary net as one network in which the top's node at the partition pin and the partition's
port node become one node. It stops on any line that it cannot read, on a copy pin whose port
the partition lacks, on a partition instance that is no listed copy, on a partition port that no
top net reaches, and on a junction without a resistor on each side. It was seen to fail on a
truncated partition SPEF (``the last net has no *END``), on a copy left out of ``--copies``
(``u_pg3 is a louvar_pg but not one of the copies``) and on a resistance of ``4x6``. On the
router's SPEF it joins 1,558 top nets with the partition's part in 30 s.

The flat sessions now run in OpenSTA's ``sta``, whose network keeps one net for each level and
looks parasitics up under the top one, and read the joined file once for each corner. The
session reports ``flat_unannotated`` and ``flat_partially_annotated`` and fails on either. A
driver counts only if its net has loads, which the netlist decides (``sta::net_load_pins``),
since a hierarchical net lists no pin beyond its own level. With the net ``_04865_`` taken out
of the joined file, the session failed on ``u_pg0/output1456/Y`` and still set the 23
unloaded drivers apart. In ``sta``, reading each level with ``-path`` gave exactly the same slack
and arrivals as the joined file, so the join matters for OpenROAD and for integration, which
then needs one read and no ``-path``.

Each finish stage now writes ``7_final_SS.spef`` and ``7_final_FF.spef`` after
``7_final.spef``. The kit has one set of extraction rules, and the extractor refuses a second
process corner on the same rules (RCX-0433), so both files hold the same extraction. Release
1.1's finish stage wrote only ``7_final.spef``, so for these figures it was copied to both
names in the build folder, which is what the changed stage writes.

Results
-------

``make check-flat``, ``check-clocks``, ``check-flat-fault`` and ``check-flat-unjoined-fault``
passed. The joined sessions report no driver with loads left without parasitics, at SS and
FF. ``check-flat-unjoined-fault`` writes the plane SPEF with every boundary net left in its two
parts and fails it::

    FIGURE flat_unannotated_func_SS 0
    FIGURE flat_partially_annotated_func_SS 1558
    FAIL 1558 drivers with loads outside their parasitics in func_SS, such as _23897_/Y ...

The clock reaches each copy's registers 26 to 29 ps later at SS and 22 to 23 ps later at FF
than release 1.1 timed it. Late arrival at the clock pins of the ``clk_core`` registers in each
copy, in ps:

.. list-table::
   :header-rows: 1

   * - copy
     - corner
     - release 1.1 min / mean / max
     - joined min / mean / max
   * - ``u_pg0``
     - SS
     - 411.7 / 439.5 / 457.5
     - 437.8 / 465.7 / 483.7
   * - ``u_pg1``
     - SS
     - 405.7 / 433.5 / 451.5
     - 434.0 / 461.8 / 479.9
   * - ``u_pg2``
     - SS
     - 393.4 / 421.2 / 439.3
     - 421.8 / 449.7 / 467.7
   * - ``u_pg3``
     - SS
     - 401.5 / 429.3 / 447.3
     - 429.7 / 457.6 / 475.7
   * - ``u_pg0``
     - FF
     - 273.0 / 287.6 / 301.2
     - 294.6 / 309.2 / 322.8
   * - ``u_pg1``
     - FF
     - 266.4 / 281.1 / 294.7
     - 288.9 / 303.6 / 317.1
   * - ``u_pg2``
     - FF
     - 257.7 / 272.3 / 285.9
     - 280.2 / 294.9 / 308.5
   * - ``u_pg3``
     - FF
     - 265.2 / 279.8 / 293.4
     - 287.6 / 302.3 / 315.8

The clock check still passes with the later arrival: insertion 421.8 to 483.7 ps for
``clk_core`` (limit 595), skew 61.9 ps (limit 100), each copy's ``clk`` reached at 302 to
319 ps (top share 370) and its sinks 119 to 165 ps after it (share 225), port registers within
18.1 ps of their mean at SS and 11.2 ps at FF (limit 25).

Flat slack of each port group of each copy, setup at SS and hold at FF, in ps. Release 1.1,
with the figures of its own logs reproduced exactly:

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

With the joined parasitics:

=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========
Port group         u_pg0 setup  u_pg1 setup  u_pg2 setup  u_pg3 setup  u_pg0 hold  u_pg1 hold  u_pg2 hold  u_pg3 hold
=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========
``ingress_in``     +266.0       +262.6       +285.1       +283.3       +41.3       +43.1       +40.9       +49.6
``ingress_out``    +321.9       +325.7       +337.3       +336.0       +96.6       +91.8       +83.9       +90.3
``grant``          +260.0       +488.8       +516.3       +219.5       +184.7      +94.1       +93.9       +196.9
``request``        +688.3       +735.4       +727.6       +685.4       +44.4       +33.9       +38.5       +45.6
``departure``      +880.0       +868.8       +843.4       +880.2       +28.6       +30.7       +45.5       +31.8
``voq_limit``      +668.2       +573.2       +411.3       +275.3       +83.0       +147.8      +224.1      +261.0
``drop_events``    +720.2       +533.0       +285.2       +234.9       +53.3       +77.4       +191.1      +329.0
``reset_scan_en``  +291.6       +289.3       +286.7       +273.9       +219.7      +216.1      +220.1      +228.8
``scan``           +336.9       +526.3       +526.3       +539.8       +53.6       +115.9      +104.9      +79.0
=================  ===========  ===========  ===========  ===========  ==========  ==========  ==========  ==========

Hold into the copies changed by -18 to +44 ps at FF and setup by -67 to +18 ps at SS. The worst
port-group hold at FF went from 8.5 to 28.6 ps (``departure`` of ``u_pg0``), and the worst
setup from 212.3 to 219.5 ps (``grant`` of ``u_pg3``). Over the whole plane, setup at SS stays
at 170.4 ps and hold at SS at 38.2 ps, and hold at FF rose from 8.5 to 13.7 ps, in ``func`` and
in ``shift``.

The hand-off now holds ``louvar_sch_joined_ss.spef``, ``_tt`` and ``_ff``, joined from its own
extraction (equal to sign-off's, 43,491 top nets, 1,558 joined), and its constraints and timing
models of the plane are written from them. The read-back, also in ``sta``, found no driver with
loads left without parasitics in any session, where release 1.1's read-back had 906, and
``handoff-check-fault`` still fails constraints without ``clk_axi``. ``handoff_compare.py``::

    mode   corner check   hand-off   diff  layout RC   diff     flat  verdict
    func   SS     setup      177.3   +6.9      170.4   +0.0    170.4  equal
    func   SS     hold        38.0   -0.2       38.2   +0.0     38.2  equal
    func   FF     hold        12.0   -1.7       13.7   +0.0     13.7  equal
    shift  SS     setup     1565.9  +12.9     1553.0   +0.0   1553.0  equal
    shift  SS     hold        38.0   -0.2       38.2   +0.0     38.2  equal
    shift  FF     hold         6.1   -7.6       13.7   +0.0     13.7  equal

Release 1.1's read-back gave 6.2 ps of ``func`` hold at FF from the hand-off set.

Not checked
-----------

``make joined-spef-signoff`` joined sign-off's own SS, TT and FF files of release 1.1 (1,558
nets each), but no session read them, and no figure here rests on sign-off's extraction except
the hand-off read-back. The flat check still reads the router's extraction, which has about 9%
more capacitance. The hand-off check was run as its parts (the views, the eight read-back
sessions and the comparison) after the flat check, not through ``make handoff-check``, which
runs the flat check again first. Coupling capacitance is grounded in every session, as before.
The kit has no RC corners, so the SS and FF files differ only in name.
``scripts/insertion_delay.tcl`` (``check-insertion-top``) still reads each level's SPEF with
``-path`` in the router's session and was neither changed nor run, so its figures keep the early
clock into the copies.
