top-22 to top-24: soft reset cleared at power-up, global route checked after repair
=====================================================================================

All three runs use the partition of pg-07, whose layout the rebuilds left unchanged (the same
DEF and netlist). Trials were run in folders of their own from the placement or routing
database of the run named.

top-22: ``SOFT_RESET`` cleared by ``rst_n``
-------------------------------------------

The gate simulation of release 1.0 failed from the all-ones start and the first random start:
``CTRL.SOFT_RESET`` powered up at 1 and, since only the clocked AXI reset cleared it, held the
core reset synchronizer until ``axi_clk`` ran (review row B2). Commit ``e8700b4`` clears the
register asynchronously from ``rst_n`` as well, and names it in the crossing entry for
``rst_n``. top-22 is the top rebuilt from synthesis on it.

``signoff run --only gatesim,crossings,structure`` on top-22 (folder ``s4-gates``)::

    PASS  structure    7 of 7 items passed, 43 s
    PASS  crossings    12 of 12 items passed, 82 s
    FAIL  gatesim      24 of 25 items passed, 183 s
            fail pending/*: nothing fails under the pending row louvar_sch:gatesim: remove the row

All 24 runs of the bench passed on the synthesis and the final netlist from all ones and
three random starts. The only failure was the pending row, which was then removed.

Global route after repair
-------------------------

top-22's first global route had no overflow, as in top-21. The routing stage then repairs on
the global routes (design rules, setup, about 600 hold buffers) and routes again
incrementally, and that route was not checked: in top-22 it left 5 gcell edges one track
over the adjusted capacity (all with free tracks), in four gcells at x = 255 to 257 um and
y = 155 to 161 um, just north of ``u_pg1``, where the crossbar's input registers stand in the
lowest rows of the band. Detailed routing ended with no violation, but it did not start from
a global route without overflow. The logs of top-21 were not kept, so whether top-21 had the
same is not known; release 1.0's "no overflow before detailed routing" rests on the first
route alone.

The routing stage now checks the route after repair as the first one and stops on any
overflow. The trials, each from the same synthesis netlist:

=========  ==========================================  ===========  ==============================
Run        Input register rows and room                First route  After repair
=========  ==========================================  ===========  ==============================
top-22     8 rows, packed; incremental after repair    0            5 edges (x 255 to 257 um)
top-22f    as top-22; full route after repair          0            7 edges (x 255 and 396 to 407)
top-22g    as top-22f, router rounds given (100)       0            7 edges (same)
trial A    12 rows, 1.35 um free on each side; full    0            1 edge (x 180 um, y 154 um)
trial B    10 rows, 0.54 um free on each side          1 edge       not reached
trial C    16 rows, 2.7 um free on each side           7 edges      not reached
top-23     12 rows, 1.35 um free on each side;         0            0
           incremental from before the repairs
=========  ==========================================  ===========  ==============================

The overflow sits in the first gcell rows above the partitions' north edge. Horizontal
routes cannot cross the partitions below M7, so the band's lowest rows carry the east-west
traffic of the south half as well as the pins of the packed input registers and their hold
buffers. A gap of one scan flop's width (1.35 um) on each side of every input register, in 12
rows, spreads those pins; a full route after repair scattered the repaired nets over new
paths and overflowed more than the incremental one. More rounds of the router changed
nothing: it stopped at its sixth extra round with or without the limit. The margin is small:
the neighbouring settings (trials B and C) overflowed at the first route, so a change of the
netlist or of the band's rows may bring an edge back, and the stage will then stop.

ECO stage
---------

top-23 routed without overflow but its ECO stage stopped twice:

* The routed repair put hold delay cells between 15 ``in_data`` ports and their port buffers,
  and the stage's check that every buffered port keeps its buffer stopped it. The stage now
  holds the port nets as well as the port buffers.
* It then inserted 6,739 delay cells, most of them on scan inputs, for 4 endpoints that met
  hold and missed the 5 ps margin by a few picoseconds (worst ``u_pg1/in_valid[1]``, +2.8 ps
  on the router's extraction). The routed repair was not given the hold options of the
  other stages, so it also padded ends that met the margin. It now takes them, so that only
  ends under the margin are padded, and the stages depend on the router's hooks, which they
  did not before, so that such a change rebuilds them.

top-24
------

top-24 is top-23 with the ECO fixes. Its global route had no overflow at the first route or
after repair, and the ECO added 4 hold cells. The release run rebuilt this layout from a fresh
clone with the same DEF and netlist.

=====================================  ===============  ===============
Figure                                 top-21           top-24
=====================================  ===============  ===============
HPWL, first placement (mm)             332.5            333.7
overflow, first route                  0                0
overflow, route after repair           not kept         0
routed wire, router (mm)               371.8            374.1
cells after the ECO                    41,664           39,927
hold buffers (``hold*`` instances)     4,982            4,694
of them the kit's delay cells          4,541            4,298
setup, SS, sign-off (ps)               +197.0           +180.0
hold, FF, func, sign-off (ps)          +14.1            +12.0
hold, FF, shift, sign-off (ps)         +10.2            +6.1
=====================================  ===============  ===============

Cells are counted from the DEF without taps, fill, decap and tie cells. The sign-off slack of
top-24 comes from a run of ``signoff run --only slack,electrical,clocks,routing`` on it
(slack 48 of 48, electrical 13 of 13, clocks 13 of 13, routing 6 of 6); the release run's
whole sign-off of the same layout is in the run record "Release 1.1".

Worst paths of top-24
---------------------

The flat timing check of both levels on the top-24 layout (``make check-flat``, extracted
parasitics of both levels; the release run repeats it on the same DEF and netlists)::

    PATH func_SS setup 170.4 ps from u_pg0/g_port[2].u_port.u_ingress.voq_q[2]$_DFFE_PP_/QN
        to u_pg0/g_port[2].u_port.u_credit.pending_q[5]$_SDFF_PP1_/D
    PATH func_SS hold 38.2 ps from u_xbar.stage_data[423]$_DFF_P_/QN to u_sched.request[230]$_DFF_P_/SI
    PATH func_FF hold 8.5 ps from u_pg0/g_port[3].u_port.u_departure.dep_data[12]$_DFF_P_/QN
        to u_xbar.stage_data[108]$_DFF_P_/D
    PATH shift_SS setup 1553.0 ps from rst_n to u_ctrl.u_drop.clear_seen[3]$_SDFF_PP0_/D
    PATH shift_FF hold 8.5 ps (the same path as func_FF)

Setup is limited inside the port group, on the credit logic behind the ingress, as in top-21;
the top's own paths have more slack. Hold at FF is limited on the departure bus from
``u_pg0`` to the crossbar's input registers, which stand right above its pins, so the path
has little wire to delay it. In shift the setup figure is the bound of ``rst_n`` against the
slow test clock.

Hold buffers of top-24
----------------------

``scripts/hold_groups.tcl`` on the final DEF and SPEF of top-24 at FF assigns each of the
4,694 hold buffers to the path group of the worst hold path through it (means in ps over the
endpoints each group serves):

==============================  =======  =========  =====  =====  ==========  ======================================================
Path group                      Buffers  Endpoints  Hold   Skew   top-19      What drives it
==============================  =======  =========  =====  =====  ==========  ======================================================
register file inputs            2,893    1,279      50.0   37.3   5,118       50 ps hold of the typical-only view, flop to pin
scan shift (SI pins)            691      660        7.7    36.3   791         Q to SI with no logic, neighbours on different leaves
link ports (in and out)         556      500        51.2   --     366         minimum port delays of 0 at the mean arrival
partition to top                243      230        6.3    129.7  504         partition latency in its clock-to-output arc, derate
clock crossings (AXI, core)     163      57         5.9    37.4   274         ``clk_axi`` leads and shares only the path to the mux
AXI inputs                      95       43         1.1    --     206         minimum input delay of 0
other                           53       42         5.4    37.5   156         mostly AXI to core paths
==============================  =======  =========  =====  =====  ==========  ======================================================

The top-19 column is the same script on top-19 (run record "top-20 and top-21"), where the
link-port group counted only the ingress ports. The register files' group fell from 5,118 to
2,893 once hold repair could use the kit's delay cells (top-21), and the partition-to-top
group by half once the crossbar's input registers stood above the partition pins. The register
files and the scan chains still take three quarters of the buffers: their cause is in the
memory's hold view and in the chain order, and neither was changed.
