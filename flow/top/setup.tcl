# Views and settings of the top's stages

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/top/settings.tcl

# Partition and PLL timing views, one file for each corner
foreach corner $corners {
    if {[info exists ::env(MACRO_LIBS_$corner)]} {
        foreach lib $::env(MACRO_LIBS_$corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 $found] { lindex $pair 1 }]
}

proc snap {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc microns {dbu_value} {
    ord::dbu_to_microns $dbu_value
}

# Loads of a net, followed through buffers
proc loads_through_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend found [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $found
}

# check_setup also lists three kinds of endpoint that are not open. The forwarded clock ports carry
# a generated clock and no data. The first stages of the lock synchronizers are reached only from
# the PLL's lock, which has no timing arc and is bounded by its own set_max_delay. And some AXI
# inputs are never read (address bits 1 and 0, write data above the widest field). Any other open
# endpoint, clock or loop stops the stage.
proc check_top_constraints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set block [ord::get_db_block]
    set expected [concat {axi_clk link_clk} [loads_through_buffers [[$block findITerm u_pll/lock] getNet]]]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
                && ![llength [loads_through_buffers [$bterm getNet]]]} {
            lappend expected [$bterm getName]
        }
    }
    set open {}
    foreach line [split $report "\n"] {
        set item [string trim $line]
        if {$item eq "" || [string match "Warning:*" $item] || $item in $expected} continue
        lappend open $item
    }
    if {[llength $open]} {
        puts $report
        error "check: the constraints leave [llength $open] endpoints, clocks or loops open, such as [lindex $open 0]"
    }
    puts "check: every endpoint is constrained but the forwarded clocks, the lock synchronizers and unread inputs"
}
