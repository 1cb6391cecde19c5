route-margin: global-routing margin of the top at release 1.1
==============================================================

The top's routing stage stops unless global routing ends without overflow, at the first route
and after repair. Release 1.1 (layout top-24) passed both, but neighbouring settings of the
crossbar's input-register rows overflowed at the first route (run record "top-22 to top-24"),
in the lowest gcell rows above the partitions. This run measures how much capacity the first
route of top-24 has to spare. Its figures are the "before" of later changes to the band.

Method
------

``make margin-top`` runs ``flow/top/margin.tcl`` on the top's clock-tree database
(``5_cts.odb``), the routing stage's own input, taken from the release build. The script
applies the stage's layer adjustment (0.25 on M2 to M7) and routes the design three times: as
the stage does, and with 5% and 10% of the capacity that this adjustment leaves taken away
(adjustments of 0.2875 and 0.325 on every signal layer). The database is only read, and its
MD5 was the same after the run.

The clock-tree database was chosen over ``6_route`` and ``6_eco`` because the case without a
cut then repeats the stage's first route exactly: 438,656 um of wire and 286,990 vias, as in
the stage's log. The later databases carry the repairs, the detailed routes and the ECO's
cells, and a full global route of them is neither the stage's first route nor its incremental
route after repair.

Each case is routed in a session of its own. A timing-driven global route that follows another
in the same session does not repeat a first route: in trials on the same database the 10% cut
ended with 3 or 5 edges over capacity as a second or third route and with 4 as a first route,
and the 5% cut with 2 as a second route and none as a first. Without timing
(``-critical_nets_percentage 0``) the order made no difference.

The figures come from the gcell grid that global routing leaves in the database, with the
capacity and usage of every layer and gcell. Usage there also counts the tracks that
blockages and the adjustment take, so the script routes once more with every net skipped
(``-skip_large_fanout_nets 0``) to read those tracks alone, and counts wires as the
difference. Edges over capacity are counted on the grid and in the router's congestion report,
which is what the stage checks, and the script stops if one count is zero and the other is
not.

The band spans the partitions from the west edge of ``u_pg0`` to the east edge of ``u_pg3``,
and from their north edge (153.41 um) to the lowest macro above them, the register files at
193.92 um. That is 70 gcell rows of 0.57 um by 865 columns. The row that the partitions' edge
cuts is left out, because its routed usage reads below its blocked tracks alone. A row's
usage on a layer is its wires over its free tracks, summed across the band. An edge is full
when its wires take all its free tracks.

Results
-------

Layout top-24 (release 1.1), ``5_cts.odb`` of the release build:

=======  ==========  ==============  ==========  =======  ======  ========  ============  ==========
Case     Adjustment  Edges over      Tracks      In the   Layer   Peak row  Above the     Full edges
                     capacity        over        band             usage     north edge    in band
=======  ==========  ==============  ==========  =======  ======  ========  ============  ==========
stage    0.2500      0               0           0        M6      67.4%     2.20 um       1,776
cut 5%   0.2875      0               0           0        M4      68.1%     2.77 um       3,092
cut 10%  0.3250      4               4           4        M4      68.7%     2.77 um       3,708
=======  ==========  ==============  ==========  =======  ======  ========  ============  ==========

"Layer" is the band's most used layer, and "Peak row usage" its busiest row. By layer, with the
change of the band's free tracks against the stage in brackets:

=====  ========  ================  ================
Layer  Stage     Cut 5%            Cut 10%
=====  ========  ================  ================
M2     46.5%     50.9% (-4%)       52.6% (-11%)
M3     13.9%     15.2% (-8%)       16.4% (-15%)
M4     62.8%     68.1% (-10%)      68.7% (-11%)
M5     6.8%      8.1% (-11%)       7.9% (-11%)
M6     67.4%     67.8% (-3%)       68.1% (-3%)
M7     4.4%      4.7% (-4%)        4.6% (-4%)
=====  ========  ================  ================

From ``reports/margin.txt``::

    cut10: M4 (309.5, 190.4), M4 (310.1, 190.4), M6 (304.4, 172.7), M6 (304.4, 176.1)
    FIGURE margin_overflow_cut5 0
    FIGURE margin_overflow_cut10 4

The first route has between 5% and 10% of capacity to spare. With a 5% cut it still ends
without overflow, and with a 10% cut four edges are one track over. All four are inside the
band but not in its lowest rows. Two are on M6 at x = 304.4 um, 19 and 23 um above the north
edge, and two are on M4 at x = 309.5 and 310.1 um, just under the register files. The lowest
rows are the busiest (M6 at 67% and M4 at 63% of their free tracks, 2.2 to 2.8 um above the
north edge), and the cuts fill more of the band's edges, but no edge in those rows
overflowed.

What the cuts leave untested
----------------------------

Capacity is counted in whole tracks per gcell edge, so a cut takes a layer's capacity in steps
of one track. M2 to M5 lost 4% to 15% of their free tracks in the band. M6 and M7 have 9
tracks per gcell, and most of their edges keep 6 free at all three adjustments (41,512 of the
47,560 M6 edges in the band that have 6 at the stage), so they lost 3% to 4%, the same in both
cuts. M6, the band's most used layer at the stage, was therefore hardly cut, and its own
margin is not measured. Taking one track from every M6 edge means a cut of about 17% of its
free tracks.

Not measured: the route after repair, where top-22 overflowed and the stage also checks;
detailed routing; the input-register settings of trials B and C; other placements of the same
netlist. The counts of one or two edges also move by as much with the router's state, as the
trials above show.

Build folder
------------

The top's stages follow the partition's views through digests named by their absolute path.
When ``BUILD`` is itself an absolute path, that name is also the target of the views' own rule,
which depends on ``FORCE``, so asking for any top stage remakes the partition's abstract first.
The run therefore named the build folder by a relative path from the checkout. The digests of a
copied build folder are also keyed on the old absolute path, so the three digests of the
partition's views were written again for the new path with their old dates, and no earlier
stage was rebuilt.
