# ----------------------------------------------------------------------------
# picture.tcl  layout picture from a DEF
# ----------------------------------------------------------------------------

source flow/settings.tcl

set def_file   [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/place/$design_top.def"}]
set image_file [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$build_dir/place/$design_top.png"}]

read_lef $kit_tech_lef
foreach flavour $cell_flavours {
    read_lef [dict get $kit_cell_lef $flavour]
}
foreach lef $kit_macro_lefs {
    read_lef $lef
}
read_def $def_file

save_image -resolution 0.25 $image_file
