# Picture of a counter_engine layout from its DEF: placement density over the
# slices, without the supply nets, which would hide everything else

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(SLICE_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 1800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(PICTURE_FILE)
