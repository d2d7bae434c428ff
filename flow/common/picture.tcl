# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
set block_lefs {}
if {[info exists ::env(PICTURE_BLOCK_LEFS)]} {
    set block_lefs $::env(PICTURE_BLOCK_LEFS)
}
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $block_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and signal wires; no rows, tracks or supply wires
set hidden {Rows/* Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground Instances/Physical/*}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$options [file normalize $::env(PICTURE_FILE)]
