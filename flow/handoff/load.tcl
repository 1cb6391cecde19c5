# Netlists, parasitics and timing views of one level, or of both linked flat

set platform $::env(PLATFORM_DIR)
set design $::env(HANDOFF_DESIGN)
set corners $::env(CORNERS)
set copies {u_pg0 u_pg1 u_pg2 u_pg3}

# SPEF holds the parasitics of each corner, as a corner and a file name in turn.
set spef $::env(SPEF)
set inputs $::env(NETLISTS)
foreach corner $corners {
    if {![dict exists $spef $corner]} {
        puts "HANDOFF ERROR: no parasitics of corner $corner in SPEF"
        exit 2
    }
    lappend inputs [dict get $spef $corner]
}
foreach file $inputs {
    if {![file readable $file]} {
        puts "HANDOFF ERROR: $file is missing"
        exit 2
    }
}

proc corner_libs {corner} {
    set dir $::platform/lib/NLDM
    set libs {}
    foreach flavour {RVT LVT SLVT} {
        lappend libs $dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        lappend libs $dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        lappend libs $dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    }
    foreach lib $::env(MACRO_LIBS) {
        lappend libs [string map [list CORNER [string tolower $corner]] $lib]
    }
    return $libs
}

# Timing views
# A session of one corner reads them without a corner name, as the flat check does, so that both
# time the same way.
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [corner_libs $corners] {
        read_liberty $lib
    }
}

# Netlists
# The partition's netlist comes first, so that each copy resolves to it and not to a black box.
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $design

if {$design eq "louvar_sch"} {
    foreach copy $copies {
        set inside [llength [get_cells -quiet $copy/*]]
        if {![string match louvar_pg* [get_property [get_cells $copy] ref_name]] || $inside < 1000} {
            puts "HANDOFF ERROR: $copy holds $inside cells, not the partition netlist"
            exit 2
        }
    }
}

# Parasitics
# The plane reads one SPEF a corner in which each boundary net is joined across the partition pin.
if {[llength $corners] > 1} {
    foreach corner $corners {
        read_spef -corner $corner [dict get $spef $corner]
    }
} else {
    read_spef [dict get $spef $corners]
}
