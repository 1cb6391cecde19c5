# A level after its clock tree with one copy of a clock gate given another gate's enable, for the
# gate check, which must refuse the copy as a stand-in for its gate

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl

read_stage 5_cts
set block [ord::get_db_block]
set copy ""
set other ""
foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    if {$copy eq "" && [regexp {_copy\d+$} [$inst getName]]} {
        set copy $inst
    }
}
if {$copy eq ""} { error "case: the level holds no copy of a clock gate" }
regexp {^(.*)_copy\d+$} [$copy getName] -> original
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [$inst getName] ne $original && ![string match ${original}_copy* [$inst getName]]} {
        set other $inst
        break
    }
}
set enable [$copy findITerm ENA]
$enable disconnect
$enable connect [[$other findITerm ENA] getNet]
puts "case: [$copy getName] takes the enable of [$other getName]"
check_clock_gates $block_dir/clock_gates.txt
