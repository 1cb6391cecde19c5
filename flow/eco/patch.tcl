# Functional ECO: the new gates on the routed top, placed and globally routed
#
# The router follows only the edits made inside its incremental session, so the logic, the
# placement and the repair all run between its start and its end, and each step writes its
# database on the way.

source $::env(FLOW_DIR)/eco/setup.tcl

read_db $base_dir/7_final.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
flow_hook after_sdc
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set hold_options {}
flow_hook hold_options

global_route -start_incremental

# Logic
source $::env(FLOW_DIR)/eco/logic.tcl
write_stage 1_logic

# Placement beside their nets
# Each new cell goes to the centre of the pins that it joins, found first from the start cells and
# then from the other new cells' places.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set sorted_start_cells [lsort $start_cells]
set is_new {}
foreach name $new_cells {
    dict set is_new $name 1
}
set targets {}
for {set round 0} {$round < 4} {incr round} {
    foreach name $new_cells {
        set xs {}
        set ys {}
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                set other_name [$inst getName]
                if {$other_name eq $name} continue
                if {[dict exists $is_new $other_name]} {
                    if {![dict exists $targets $other_name]} continue
                    lassign [dict get $targets $other_name] x y
                } else {
                    lassign [centre $inst] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set targets $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Fill is taken out around each place, and every other cell is held while the new ones are
# legalized.
set window_x [ord::microns_to_dbu $eco_fill_window_x]
set window_y [ord::microns_to_dbu $eco_fill_window_y]
set buckets {}
dict for {name place} $targets {
    lassign $place x y
    dict lappend buckets "[expr {$x / $window_x}] [expr {$y / $window_y}]" $place
}
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} continue
    lassign [centre $inst] fill_x fill_y
    set column [expr {$fill_x / $window_x}]
    set row [expr {$fill_y / $window_y}]
    set near 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {![dict exists $buckets $key]} continue
            foreach place [dict get $buckets $key] {
                lassign $place x y
                if {abs($fill_x - $x) < $window_x && abs($fill_y - $y) < $window_y} {
                    set near 1
                }
            }
        }
    }
    if {$near} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts "eco: $removed_fill fill cells removed"

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
dict for {name place} $targets {
    set inst [$block findInst $name]
    lassign $place x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
}
set moved {}
dict for {name place} $targets {
    lassign $place x y
    lassign [centre [$block findInst $name]] new_x new_y
    lappend moved [ord::dbu_to_microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]
}
puts "eco: new cells legalized within [tcl::mathfunc::max {*}$moved] um of their places"
global_connect
check_placement
write_stage 2_place

# Repair inside the incremental route
# New nets are estimated from their placement, and every other net keeps the base's extracted
# parasitics. The routed repair after extraction settles what the estimates miss.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $base_dir/7_final_$corner.spef
}
repair_design
repair_timing -setup
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_options
set_dont_use $hold_delay_cells

set held {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]]} continue
    if {[lsearch -sorted -exact $sorted_start_cells [$inst getName]] < 0} continue
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
}
global_connect
check_placement

# Wires of every net whose pins changed, repairs included
foreach inst [$block getInsts] {
    if {[lsearch -sorted -exact $sorted_start_cells [$inst getName]] >= 0} continue
    if {[[$inst getMaster] getName] in $fill_cells} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend changed_nets [$net getName]
        }
    }
}
set changed_nets [lsort -unique $changed_nets]
write_lines $changed_nets_file $changed_nets
destroy_changed_wires

set congestion_report $block_dir/reports/3_congestion.rpt
file mkdir [file dirname $congestion_report]
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -verbose
check_congestion $congestion_report "ECO route"
write_stage 3_global_route

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer $route_top_layer \
    -output_drc $block_dir/reports/4_route_drc.rpt -verbose 0
check_wiring
check_clock_gates $base_dir/clock_gates.txt
check_macros
check_supplies
write_stage 4_route
