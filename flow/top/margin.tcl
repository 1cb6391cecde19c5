# Global-routing margin of the plane top: the routing stage's first route, again with less capacity

source $::env(FLOW_DIR)/top/setup.tcl

# A session with MARGIN_CUT routes one case, with that share (in percent) cut from the capacity
# that the stage's adjustment leaves on every signal layer. A session with MARGIN_CUTS writes the
# table of those cases. Each case has a session of its own, because a timing-driven global route
# that follows another in one session does not repeat a first route (one or two edges apart).
proc case_name {cut} {
    expr {$cut == 0 ? "stage" : "cut$cut"}
}

proc case_file {cut} {
    return $::block_dir/reports/margin_[case_name $cut].txt
}

if {[info exists ::env(MARGIN_CUT)]} {
    set cut $::env(MARGIN_CUT)
    set case [case_name $cut]
    set result [case_file $cut]
    file mkdir [file dirname $result]
    file delete -force $result

    # The stage's own input is read, so that the case without a cut repeats the stage's first
    # route. Nothing is written back.
    set stage 5_cts
    read_stage $stage
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    lassign [split $signal_layers -] bottom_layer top_layer
    set layers {}
    for {set level [[$tech findLayer $bottom_layer] getRoutingLevel]} \
            {$level <= [[$tech findLayer $top_layer] getRoutingLevel]} {incr level} {
        lappend layers [$tech findRoutingLayer $level]
    }

    # Band above the partitions
    # It spans the partitions from west to east, and from their north edge to the lowest macro
    # above them (the register files), or to the core's edge where there is none.
    set partitions [instances_of $partition_master]
    if {[llength $partitions] != $partition_count} {
        error "margin: [llength $partitions] instances of $partition_master found, $partition_count expected"
    }
    set boxes [lmap inst $partitions { $inst getBBox }]
    set band_west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set band_east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set band_south [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set band_north [[$block getCoreArea] yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] >= $band_south && [$box xMin] < $band_east && [$box xMax] > $band_west} {
            set band_north [expr {min($band_north, [$box yMin])}]
        }
    }

    # Routed
    # The router's gcell grid holds the tracks of every layer and gcell and their usage, which also
    # counts the tracks that blockages and the adjustment take.
    set adjustments [dict map {layer share} $route_adjustments {
        expr {1.0 - (1.0 - $share) * (1.0 - $cut / 100.0)}
    }]
    dict for {layer share} $adjustments {
        set_global_routing_layer_adjustment $layer $share
    }
    set adjustment [tcl::mathfunc::max {*}[dict values $adjustments]]
    # The route is let finish with overflow, which the stage would stop on, so that it can be counted.
    set congestion_report $block_dir/reports/margin_${case}_congestion.rpt
    file delete -force $congestion_report
    global_route -congestion_report_file $congestion_report -allow_congestion -verbose

    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "margin: $case: the router left no gcell grid"
    }
    set die [$block getDieArea]
    set column_starts [$grid getGridX]
    set row_starts [$grid getGridY]

    # Gcells wholly inside the band. The row that the partitions' edge cuts is left out, because
    # its routed usage reads below that of its blocked tracks alone.
    set columns {}
    set index 0
    foreach start $column_starts next [concat [lrange $column_starts 1 end] [$die xMax]] {
        if {$start >= $band_west && $next <= $band_east} {
            lappend columns $index
        }
        incr index
    }
    set rows {}
    set index 0
    foreach start $row_starts next [concat [lrange $row_starts 1 end] [$die yMax]] {
        if {$start >= $band_south && $next <= $band_north} {
            lappend rows $index
        }
        incr index
    }
    if {![llength $rows] || ![llength $columns]} {
        error [format "margin: the band from y = %.2f to %.2f um holds %d gcell rows and %d columns" \
            [microns $band_south] [microns $band_north] [llength $rows] [llength $columns]]
    }

    # Edges over capacity, over the whole die and inside the band
    foreach x $columns { set in_band(x,$x) 1 }
    foreach y $rows { set in_band(y,$y) 1 }
    set over_edges 0
    set over_tracks 0
    set over_band 0
    set over_sites {}
    foreach layer $layers {
        set name [$layer getName]
        for {set x 0} {$x < [llength $column_starts]} {incr x} {
            for {set y 0} {$y < [llength $row_starts]} {incr y} {
                set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
                if {$excess > 0} {
                    incr over_edges
                    incr over_tracks [expr {int($excess)}]
                    if {[info exists in_band(x,$x)] && [info exists in_band(y,$y)]} {
                        incr over_band
                    }
                    lappend over_sites [format "%s (%.1f, %.1f)" $name \
                        [microns [lindex $column_starts $x]] [microns [lindex $row_starts $y]]]
                }
            }
        }
        foreach y $rows {
            set routed($name,$y) [lmap x $columns { list [$grid getUsage $layer $x $y] [$grid getCapacity $layer $x $y] }]
        }
    }

    # The router lists each overflowing edge in its report, which it writes only when there are any.
    set listed 0
    if {[file exists $congestion_report]} {
        set channel [open $congestion_report]
        set listed [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    if {($listed > 0) != ($over_edges > 0)} {
        error "margin: $case: the router reports $listed congested edges, its gcell grid $over_edges over capacity"
    }

    # Blocked tracks
    # A route that skips every net leaves on the grid only the tracks that blockages and the
    # adjustment take. It is done for this case and for the stage's adjustment, whose free tracks
    # show how much of the cut the whole tracks of each gcell take up.
    suppress_message GRT 280
    foreach {setting value} [list case $adjustments stage $route_adjustments] {
        dict for {layer share} $value {
            set_global_routing_layer_adjustment $layer $share
        }
        global_route -allow_congestion -skip_large_fanout_nets 0
        set grid [$block getGCellGrid]
        if {$grid eq "NULL"} {
            error "margin: $case: the router left no gcell grid for the blocked tracks"
        }
        foreach layer $layers {
            foreach y $rows {
                set blocked($setting,[$layer getName],$y) [lmap x $columns { $grid getUsage $layer $x $y }]
            }
        }
    }

    # Band usage
    # A row's usage on a layer is its wires over its free tracks, summed across the band. Edges at
    # capacity are those with free tracks that the wires fill.
    set figures [dict create case $case cut $cut adjustment $adjustment overflow $listed \
        overflow_tracks $over_tracks grid_edges $over_edges band_edges $over_band sites $over_sites \
        band [list [microns $band_west] [microns $band_east] [microns $band_south] [microns $band_north] \
            [llength $rows] [llength $columns]]]
    set band_layer {}
    set band_peak -1.0
    set full_edges 0
    foreach layer $layers {
        set name [$layer getName]
        set peak -1.0
        set peak_y {}
        set free_case 0
        set free_stage 0
        foreach y $rows {
            set wires 0
            set free 0
            foreach gcell $routed($name,$y) used $blocked(case,$name,$y) stage_used $blocked(stage,$name,$y) {
                lassign $gcell usage capacity
                if {$usage < $used} {
                    error [format "margin: %s: %s at y = %.2f um routes fewer tracks than it blocks" \
                        $case $name [microns [lindex $row_starts $y]]]
                }
                set wires [expr {$wires + $usage - $used}]
                set free [expr {$free + $capacity - $used}]
                set free_stage [expr {$free_stage + $capacity - $stage_used}]
                if {$capacity > $used && $usage >= $capacity} {
                    incr full_edges
                }
            }
            set free_case [expr {$free_case + $free}]
            if {$free > 0 && double($wires) / $free > $peak} {
                set peak [expr {double($wires) / $free}]
                set peak_y [microns [lindex $row_starts $y]]
            }
        }
        set change [expr {$free_stage > 0 ? 100.0 * ($free_case - $free_stage) / $free_stage : 0.0}]
        dict set figures layers $name [list [expr {max(0.0, 100.0 * $peak)}] $peak_y $change]
        if {$peak_y ne "" && $peak > $band_peak} {
            set band_peak $peak
            set band_layer $name
        }
    }
    if {$band_layer eq ""} {
        error "margin: $case: no layer has free tracks in the band"
    }
    dict set figures band_layer $band_layer
    dict set figures band_peak [expr {100.0 * $band_peak}]
    dict set figures band_peak_above [expr {[lindex [dict get $figures layers $band_layer] 1] - [microns $band_south]}]
    dict set figures full_edges $full_edges

    set channel [open $result w]
    puts $channel $figures
    close $channel
    puts [format "margin: %s: %d edges over capacity, band peak %.1f%% on %s" \
        $case $listed [expr {100.0 * $band_peak}] $band_layer]

} else {

    # Table of the cases
    set text {}
    set header {}
    set table_rows {}
    set layer_rows {}
    set site_rows {}
    set figure_lines {}
    foreach cut $::env(MARGIN_CUTS) {
        set file [case_file $cut]
        if {![file exists $file]} {
            error "margin: no result for the [case_name $cut] case ($file)"
        }
        set channel [open $file]
        set figures [read $channel]
        close $channel
        dict with figures {
            if {$header eq ""} {
                lassign $band west east south north row_count column_count
                set header [format "Global-routing margin of %s from its clock-tree database, layers %s\n" \
                    $design $signal_layers]
                append header [format "band: x %.2f to %.2f um, y %.2f to %.2f um, %d gcell rows by %d columns\n" \
                    $west $east $south $north $row_count $column_count]
                set names [dict keys $layers]
            }
            append table_rows [format "%-6s %10.4f %8d %8d %10d %8d %6s %8.1f %9.2f %10d\n" $case $adjustment \
                $overflow $overflow_tracks $grid_edges $band_edges $band_layer $band_peak $band_peak_above \
                $full_edges]
            if {[llength $sites] > 12} {
                append site_rows "$case: [join [lrange $sites 0 11] {, }] and [expr {[llength $sites] - 12}] more\n"
            } elseif {[llength $sites]} {
                append site_rows "$case: [join $sites {, }]\n"
            }
            append layer_rows [format "%-6s" $case]
            foreach name $names {
                lassign [dict get $layers $name] peak peak_y change
                append layer_rows [format "%7.1f (%+4.0f)" $peak $change]
            }
            append layer_rows "\n"
            append figure_lines "FIGURE margin_overflow_$case $overflow\n"
            append figure_lines "FIGURE margin_overflow_tracks_$case $overflow_tracks\n"
            append figure_lines "FIGURE margin_overflow_band_$case $band_edges\n"
            append figure_lines [format "FIGURE margin_band_peak_%s_pct %.1f\n" $case $band_peak]
            append figure_lines "FIGURE margin_band_full_edges_$case $full_edges\n"
        }
    }
    append text $header "\n"
    append text [format "%-6s %10s %8s %8s %10s %8s %6s %8s %9s %10s\n" \
        case adjustment overflow tracks grid_edges in_band layer peak_pct above_um full_edges]
    append text $table_rows "\n"
    if {$site_rows ne ""} {
        append text "edges over capacity, by layer and gcell corner (um)\n" $site_rows "\n"
    }
    append text "peak row usage in the band by layer, % (free tracks against the stage's, %)\n"
    append text [format "%-6s%s\n" case [join [lmap name $names { format %14s $name }] ""]]
    append text $layer_rows "\n" $figure_lines

    set report $block_dir/reports/margin.txt
    set channel [open $report w]
    puts -nonewline $channel $text
    close $channel
    puts -nonewline $text
}
