# =============================================================================
# picture.tcl  Small picture of the placed layout
# =============================================================================

source $::env(KIT_DIR)/kit.tcl

set out_dir [file normalize $::env(PTI_OUT)]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $out_dir/$stage/pti.def

file mkdir $out_dir/picture
# Supply straps hide the cells, so the picture leaves them out
set options {}
foreach {control value} {
    "Nets/Power"       false
    "Nets/Ground"      false
    "Layers/M8"        false
    "Layers/M9"        false
    "Layers/V7"        false
    "Layers/V8"        false
} {
    lappend options -display_option [list $control $value]
}
set name [expr {$stage eq "place" ? "pti.png" : "pti_$stage.png"}]
save_image -resolution 0.25 {*}$options $out_dir/picture/$name
