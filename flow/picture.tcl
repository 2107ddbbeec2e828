# Layout picture of the placed block, for the documents (openroad, offscreen)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/3_2_place.def
save_image -width 600 $::env(PICTURE)

