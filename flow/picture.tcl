# Layout picture of a stage of the block, for the documents (openroad, offscreen)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUILD_DIR)/$::env(PICTURE_STAGE).def

# Supply nets off, so that the cells show. A standard cell is under a pixel at the final width, and the
# viewer leaves such cells out, so the picture is drawn four times as wide and scaled down afterwards.
save_image -width [expr {4 * $::env(PICTURE_WIDTH)}] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(PICTURE)
