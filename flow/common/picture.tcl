# Picture of a layout from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros, pins and signal wires; no rows, tracks or supply wires
set hidden {Rows/* Tracks/Pref {Tracks/Non Pref} Nets/Power Nets/Ground Instances/Physical/*}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options [file normalize $::env(PICTURE_FILE)]
