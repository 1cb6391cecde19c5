# Views, settings and shared procedures of the functional ECO's steps

source $::env(FLOW_DIR)/top/setup.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl

set base_dir $::env(ECO_BASE_DIR)
set start_cells_file $block_dir/start_cells.txt
set changed_nets_file $block_dir/changed_nets.txt
set new_cells_file $block_dir/new_cells.txt

# Room for the new cells: fill this far from a new cell's place, across and up, is taken out
set eco_fill_window_x 3.0
set eco_fill_window_y 0.6

# The top's databases past the clock tree are read with propagated clocks.
set ::clock_tree_built 1

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# Every cell of the start database but fill is held in place while new cells are legalized.
proc lock_start_cells {} {
    set block [ord::get_db_block]
    set ::held_status {}
    foreach name [read_lines $::start_cells_file] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        dict set ::held_status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

proc release_start_cells {} {
    set block [ord::get_db_block]
    dict for {name status} $::held_status {
        [$block findInst $name] setPlacementStatus $status
    }
}

proc destroy_changed_wires {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [read_lines $::changed_nets_file] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco: wires of $count changed nets destroyed"
}

# The router writes its congestion report only when edges stay over capacity.
proc check_congestion {report when} {
    if {[file exists $report]} {
        set channel [open $report]
        set overflow_edges [regexp -all -line {^violation type:} [read $channel]]
        close $channel
        if {$overflow_edges} {
            error "$when: global route left $overflow_edges congested gcells, listed in $report"
        }
    }
    puts "check: $when: global route without overflow"
}
