# ----------------------------------------------------------------------------
# scan_swap.tcl  plain flops to SDFH scan flops
# ----------------------------------------------------------------------------

source flow/settings.tcl

read_views SS
read_db $build_dir/floorplan/$design_top.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Scan enable net
# ============================================================================

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# ============================================================================
# Swap
# ============================================================================

# SDFH has D, CLK and QN like DFFHQN, plus SE and SI. The instance keeps its
# name, so the equivalence check still pairs it with its RTL register.
set swapped  0
set kept     0
set skipped  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|DLL|DHL)} [$master getName]]} {
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        lappend skipped "[$inst getName] ([$master getName])"
        continue
    }
    if {[scan_excluded $inst]} {
        incr kept
        continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour"
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

puts "scan_swap: $swapped flops swapped, $kept synchronizer flops kept"
foreach entry $skipped {
    puts "scan_swap: no scan twin for $entry"
}
if {[llength $skipped]} {
    error "scan_swap: [llength $skipped] sequential cells have no scan twin"
}

write_db $build_dir/scan_swap/$design_top.odb
