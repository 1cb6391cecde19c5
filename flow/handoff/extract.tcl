# Parasitics of one level from its final DEF, with the kit's extraction rules

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Cut resistances
# The technology LEF gives the cuts none. They are taken from the kit's RC settings, in kilohms
# there and in ohms a cut here, as sign-off sets them before its own extraction.
set settings [open $platform/setRC.tcl]
foreach line [split [read $settings] "\n"] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_OUT)
puts "HANDOFF wrote $::env(HANDOFF_OUT)"
