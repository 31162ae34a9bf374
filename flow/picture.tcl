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

# Supply straps hide the cells, so the picture leaves them out
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution 0.12 $image_file
