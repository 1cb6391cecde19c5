# Abstract LEF of one level from its final DEF

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
puts "HANDOFF wrote $::env(HANDOFF_OUT)"
