# A placed or routed level with one gated register moved under another gate, for the gate check

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/clock_gates.tcl

set stage 4_place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
read_stage $stage
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[is_clock_gate $inst]} { lappend gates $inst }
}
if {[llength $gates] < 2} { error "case: the level holds [llength $gates] clock gates" }
set first [[[lindex $gates 0] findITerm GCLK] getNet]
set second [[[lindex $gates 1] findITerm GCLK] getNet]
foreach iterm [$first getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $second
        puts "case: [[$iterm getInst] getName] moved from [[lindex $gates 0] getName] to [[lindex $gates 1] getName]"
        break
    }
}
check_clock_gates $block_dir/clock_gates.txt
