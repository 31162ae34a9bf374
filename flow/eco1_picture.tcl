# ----------------------------------------------------------------------------
# eco1_picture.tcl  close-up of the ECO 1 cells and their wires
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_lef $kit_tech_lef
foreach flavour $cell_flavours {
    read_lef [dict get $kit_cell_lef $flavour]
}
foreach lef $kit_macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Only the wires of the nets on the new cells are drawn
set block [ord::get_db_block]
set shown {}
set boxes {}
foreach inst [$block getInsts] {
    if {[string match "*u_bypass.*" [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set shown [[$iterm getNet] getName] 1
            }
        }
        set box [$inst getBBox]
        lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
if {![llength $boxes]} {
    error "eco1_picture: no bypass cell in $::env(PICTURE_DEF)"
}
foreach net [$block getNets] {
    if {![dict exists $shown [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Fillers would hide the rows' gaps, so they are left out too
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
    }
}

set margin [um 6]
set xs {}
set ys {}
foreach {x0 y0 x1 y1} $boxes {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
}
set area [list \
    [dbu_um [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
    [dbu_um [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
    [dbu_um [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
    [dbu_um [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
save_image -area $area -resolution 0.02 $::env(PICTURE_PNG)
