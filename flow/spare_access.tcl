# ----------------------------------------------------------------------------
# spare_access.tcl  every spare pin routed, on a copy of the base
# ----------------------------------------------------------------------------
#
# Runs in the base's folder on its final database and writes nothing back.
# Each spare's output drives every input of the spare of the same kind in
# the next group, and the last group's drive the first's, so that every pin
# of every spare gets a wire, as a fix would need it. The test fails on any
# router marker or unrouted new net. SPARE_ACCESS_BLOCK names a group to be
# covered by routing obstructions on M1 to M3, the bad input of the test.

source flow/settings.tcl

read_views SS
read_db $build_dir/final/$design_top.odb
source $kit_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set access_dir $build_dir/spare_access
file mkdir $access_dir

proc fail {message} {
    puts "spare_access: $message"
    error "spare_access: $message"
}

# ============================================================================
# Groups and their cells by kind
# ============================================================================

set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+_[0-9]+)_(.+)$} [$inst getName] -> group kind] && $kind ne "tie"} {
        dict set groups $group $kind $inst
    }
}
set names [lsort [dict keys $groups]]
if {[llength $names] < 2} {
    fail "[llength $names] spare groups found"
}

# ============================================================================
# Bad input
# ============================================================================

if {[info exists ::env(SPARE_ACCESS_BLOCK)] && $::env(SPARE_ACCESS_BLOCK) ne ""} {
    set blocked [$block findInst $::env(SPARE_ACCESS_BLOCK)_tie]
    if {$blocked eq "NULL"} {
        fail "no group $::env(SPARE_ACCESS_BLOCK)"
    }
    set box [$blocked getBBox]
    set left [$box xMin]
    set bottom [$box yMin]
    set right [expr {$left + 7000}]
    set top [$box yMax]
    foreach layer {M1 M2 M3} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
    }
    puts "spare_access: group $::env(SPARE_ACCESS_BLOCK) covered on M1 to M3"
}

# ============================================================================
# Ring of nets
# ============================================================================

global_route -start_incremental

# One ring for each kind of spare, through the groups that hold it, since
# the groups in the macro channels hold fewer kinds
set kinds {}
foreach group $names {
    foreach kind [dict keys [dict get $groups $group]] {
        dict lappend kinds $kind $group
    }
}

set nets {}
set pins 0
dict for {kind members} $kinds {
    if {[llength $members] < 2} {
        fail "only $members holds a $kind"
    }
    foreach group $members index [lsearch -all $members *] {
        set next [lindex $members [expr {($index + 1) % [llength $members]}]]
        set inst [dict get $groups $group $kind]
        set target [dict get $groups $next $kind]
        $inst setDoNotTouch 0
        $target setDoNotTouch 0
        set net [odb::dbNet_create $block access_${group}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
                incr pins
            }
        }
        foreach iterm [$target getITerms] {
            if {[$iterm isInputSignal]} {
                set tie [$iterm getNet]
                if {$tie ne "NULL"} {
                    $tie setDoNotTouch 0
                    dict set nets [$tie getName] 1
                }
                $iterm disconnect
                $iterm connect $net
                incr pins
            }
        }
        dict set nets [$net getName] 1
    }
}

# The tie nets lost pins, so they are routed again too, where a pin besides
# the tie cell's is left
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] < 2} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict unset nets $name
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spare_access: [llength $names] groups, [dict size $nets] nets, $pins spare pins"

global_route -end_incremental
detailed_route \
    -output_drc           $access_dir/drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer    $max_routing_layer \
    -droute_end_iter      64 \
    -verbose              1

# ============================================================================
# Verdict
# ============================================================================

set markers 0
if {[file exists $access_dir/drc.rpt]} {
    set handle [open $access_dir/drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set unrouted {}
foreach name [dict keys $nets] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {$markers || [llength $unrouted]} {
    puts "CHECK spare_access FAIL $markers router markers, [llength $unrouted] unrouted nets [lrange $unrouted 0 4]"
    exit 1
}
puts "CHECK spare_access PASS [dict size $nets] nets on $pins spare pins routed, 0 router markers"
