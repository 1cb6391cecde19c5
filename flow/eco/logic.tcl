# Functional ECO, logic: DROP_SUMMARY at 0x02C and ID revision 2 on the routed top
#
# Offset 0x02C reads 0 in the base, so each read-data bit takes its old next state ORed with the
# summary bit under a read of 0x02C, and the error flags take theirs with that hit masked. No cone
# is copied from the patched synthesis: only register names match between the two netlists, and a
# copy would bring the whole read multiplexer in under new names.

set db [ord::get_db]
set block [ord::get_db_block]

# Start cells
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
        lappend start_cells [$inst getName]
    }
}
write_lines $start_cells_file $start_cells
puts "eco: [llength $start_cells] start cells"

# Registers by name without the cell-type suffix of synthesis
proc stripped {name} {
    regsub {\$_[A-Z0-9_]*$} [string map {\\ ""} $name] "" name
    return $name
}

set registers {}
foreach inst [$block getInsts] {
    if {[string match *DFF* [[$inst getMaster] getName]] || [string match SDF* [[$inst getMaster] getName]]} {
        dict set registers [stripped [$inst getName]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name in the start database"
    }
    return [dict get $::registers $name]
}

proc output_net {name} {
    set net [[[register $name] findITerm QN] getNet]
    if {$net eq "NULL"} {
        error "eco: register $name drives nothing"
    }
    return $net
}

# Registers to patch, as the comparison of the two syntheses found them
set patched {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend patched "u_ctrl.u_axi.axi_rdata\[$bit\]"
}
lappend patched u_ctrl.u_axi.read_error u_ctrl.u_axi.write_error
set found [lsort [read_lines $block_dir/registers.txt]]
if {$found ne [lsort $patched]} {
    error "eco: the syntheses differ at registers that this patch does not cover: $found"
}

set new_cells {}
set changed_nets {}
set old_inputs {}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::changed_nets $name
    return $net
}

# A gate and its output net
proc add_gate {master name inputs} {
    set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_R] $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        lappend ::changed_nets [$net getName]
    }
    set output [new_net ${name}_out]
    [$inst findITerm Y] connect $output
    lappend ::new_cells $name
    return $output
}

# Next-state input of a register, moved behind a new gate
proc take_input {register_name} {
    set iterm [[register $register_name] findITerm D]
    set net [$iterm getNet]
    lappend ::changed_nets [$net getName]
    lappend ::old_inputs $net
    $iterm disconnect
    return [list $iterm $net]
}

proc give_input {iterm net} {
    $iterm connect $net
}

# Inputs of the patch
# Address and load registers hold their complement at QN. The AXI domain's reset is rebuilt from
# its sources: the test-mode reset gate, test_mode and the last reset stage.
set test_reset [[[$block findInst u_ctrl.u_resets.u_test_reset._3_] findITerm Y] getNet]
set test_mode {}
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set test_mode [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$test_mode eq ""} {
    error "eco: test_mode has no port buffer"
}
set stage_n [output_net {u_ctrl.u_resets.axi_stage[1]}]
set read_held_n [output_net u_ctrl.u_axi.read_held]
set aw_held_n [output_net u_ctrl.u_axi.aw_held]
set w_held_n [output_net u_ctrl.u_axi.w_held]
for {set bit 0} {$bit < 10} {incr bit} {
    set read_address_n($bit) [output_net "u_ctrl.u_axi.rd_addr\[$bit\]"]
    set write_address_n($bit) [output_net "u_ctrl.u_axi.wr_addr\[$bit\]"]
}

# AXI reset and the cycles in which the read and error registers load
set reset_stage [add_gate NOR2x1 eco_axi_reset_stage [list A $test_mode B $stage_n]]
set axi_reset [add_gate OR2x2 eco_axi_reset [list A $test_reset B $reset_stage]]
set read_load [add_gate NOR2x1 eco_read_load [list A $axi_reset B $read_held_n]]
set write_load [add_gate NOR3x1 eco_write_load [list A $axi_reset B $aw_held_n C $w_held_n]]

# Read of 0x02C (word 0x00B)
set summary_low [add_gate NOR3x1 eco_summary_hit_low \
    [list A $read_address_n(0) B $read_address_n(1) C $read_address_n(3)]]
set summary_high [add_gate AND5x1 eco_summary_hit_high \
    [list A $read_address_n(2) B $read_address_n(4) C $read_address_n(5) D $read_address_n(6) E $read_address_n(7)]]
set summary_read [add_gate AND5x1 eco_summary_read \
    [list A $summary_high B $summary_low C $read_address_n(8) D $read_address_n(9) E $read_load]]
set summary_read_n [add_gate INVx1 eco_summary_read_n [list A $summary_read]]

# Read of ID (word 0x000)
set id_low [add_gate AND5x1 eco_id_hit_low \
    [list A $read_address_n(0) B $read_address_n(1) C $read_address_n(2) D $read_address_n(3) E $read_address_n(4)]]
set id_high [add_gate AND5x1 eco_id_hit_high \
    [list A $read_address_n(5) B $read_address_n(6) C $read_address_n(7) D $read_address_n(8) E $read_address_n(9)]]
set id_read [add_gate AND3x1 eco_id_read [list A $id_low B $id_high C $read_load]]
set id_read_n [add_gate NAND3x1 eco_id_read_n [list A $id_low B $id_high C $read_load]]

# Summary bits under a read of 0x02C
# A counter is zero when all 16 complements are high.
for {set port 0} {$port < 16} {incr port} {
    set groups {}
    foreach first {0 5 10} {
        set inputs {}
        foreach pin {A B C D E} bit [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}] [expr {$first + 4}]] {
            lappend inputs $pin [output_net "u_ctrl.u_drop.count\[$port\]\[$bit\]"]
        }
        lappend groups [add_gate AND5x1 eco_drop_zero_${port}_$first $inputs]
    }
    set zero [add_gate AND4x1 eco_drop_zero_$port \
        [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [output_net "u_ctrl.u_drop.count\[$port\]\[15\]"]]]
    set summary_bit($port) [add_gate NOR2x1 eco_summary_bit_$port [list A $zero B $summary_read_n]]
}

# Read data
# Bit 0 of ID falls from 1 to 0 and bit 1 rises from 0 to 1.
for {set bit 0} {$bit < 16} {incr bit} {
    lassign [take_input "u_ctrl.u_axi.axi_rdata\[$bit\]"] iterm old
    switch $bit {
        0 {
            set next [add_gate OA21x2 eco_read_data_$bit [list A1 $old A2 $summary_bit($bit) B $id_read_n]]
        }
        1 {
            set next [add_gate OR3x1 eco_read_data_$bit [list A $old B $summary_bit($bit) C $id_read]]
        }
        default {
            set next [add_gate OR2x2 eco_read_data_$bit [list A $old B $summary_bit($bit)]]
        }
    }
    give_input $iterm $next
}

# Error flags: 0x02C is mapped now
lassign [take_input u_ctrl.u_axi.read_error] iterm old
give_input $iterm [add_gate AND2x2 eco_read_error [list A $old B $summary_read_n]]

set write_low [add_gate NOR3x1 eco_write_hit_low \
    [list A $write_address_n(0) B $write_address_n(1) C $write_address_n(3)]]
set write_high [add_gate AND5x1 eco_write_hit_high \
    [list A $write_address_n(2) B $write_address_n(4) C $write_address_n(5) D $write_address_n(6) E $write_address_n(7)]]
set write_summary [add_gate AND5x1 eco_write_summary \
    [list A $write_high B $write_low C $write_address_n(8) D $write_address_n(9) E $write_load]]
set write_summary_n [add_gate INVx1 eco_write_summary_n [list A $write_summary]]
lassign [take_input u_ctrl.u_axi.write_error] iterm old
give_input $iterm [add_gate AND2x2 eco_write_error [list A $old B $write_summary_n]]

# Gates that drive nothing now
# Only the old inputs of the patched registers and what fed them can have lost their last load.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return 1
}

set removed {}
set candidates [lmap net $old_inputs { driver_of $net }]
while {[llength $candidates]} {
    set candidates [lassign $candidates inst]
    if {$inst eq "NULL" || ![unloaded $inst]} continue
    set master [$inst getMaster]
    if {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend changed_nets [$net getName]
        if {![$iterm isOutputSignal]} {
            lappend candidates [driver_of $net]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
}
write_lines $block_dir/removed_cells.txt $removed
puts "eco: [llength $new_cells] cells added, [llength $removed] removed"

set kept {}
foreach name [lsort -unique $changed_nets] {
    if {[$block findNet $name] ne "NULL"} {
        lappend kept $name
    }
}
set changed_nets $kept
write_lines $new_cells_file $new_cells
write_lines $changed_nets_file $changed_nets
puts "eco: [llength $changed_nets] nets with changed pins"

