# Parasitics of a routed stage, extracted as sign-off extracts them
# The hold stage times the layout on this SPEF. The layout stages' own extraction put 6.41 fF on the launch net of
# the worst hold path where this one puts 4.97 fF, and so read hold 7.6 ps higher than sign-off at FF.
set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set stage $::env(EXTRACT_STAGE)
read_def $build/$stage.def

# Cut resistances of the platform's RC settings, in ohms
# The technology LEF gives the cuts none, and signal nets use no cut above V7.
set tech [ord::get_db_tech]
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [$tech findLayer $cut] setResistance $ohms
}

define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef
