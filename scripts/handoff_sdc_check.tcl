# ----------------------------------------------------------------------------
# handoff_sdc_check.tcl  read-back of a hand-off SDC in OpenSTA
# ----------------------------------------------------------------------------

# Inputs come through the environment from handoff_sdc.py. Every line that
# starts with 'handoff: miss' counts against the SDC.
set sdc_file   $::env(HANDOFF_SDC)
set netlist    $::env(HANDOFF_NETLIST)
set top        $::env(HANDOFF_TOP)
set spef       $::env(HANDOFF_SPEF)
set references $::env(HANDOFF_REFERENCES)

proc miss {text} {
    puts "handoff: miss $text"
}

# ============================================================================
# Design
# ============================================================================

if {$::env(HANDOFF_CORNER) ne ""} {
    source flow/settings.tcl
    set libraries [corner_libs $::env(HANDOFF_CORNER)]
} else {
    set libraries $::env(HANDOFF_LIBERTY)
}

# The kit's clock gates carry a falling-only arc whose condition holds while
# SE is high, and the timer then drops the default arc, so a gate held open by
# scan_en passes no rising edge. The condition is removed in a copy, as the
# sign-off run does.
file mkdir $::env(HANDOFF_WORK)
foreach library $libraries {
    set handle [open $library]
    if {[string match *.gz $library]} {
        zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended} {
        set library [file join $::env(HANDOFF_WORK) [file rootname [file tail $library]]]
        if {![string match *.lib $library]} {
            append library .lib
        }
        set handle [open $library w]
        puts -nonewline $handle $text
        close $handle
        puts "handoff: clock gate arcs mended in $mended places, $library"
    }
    read_liberty $library
}
read_verilog $netlist
link_design $top
if {$spef ne ""} {
    read_spef $spef
}
puts "handoff: design read"

# ============================================================================
# Constraints
# ============================================================================

# A query that matches nothing only warns, so every warning of the read is
# taken as a miss.
set text ""
if {[catch {with_output_to_variable text [list read_sdc $sdc_file]} message]} {
    miss "read_sdc stopped: $message"
}
foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
        miss "sdc: $line"
    } elseif {[string trim $line] ne ""} {
        puts "handoff: sdc: $line"
    }
}

# Each reference pin must be one clock pin of a register on its own clock
foreach {clock name} $references {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        miss "reference pin $name matches [llength $pins] pins"
        continue
    }
    set clock_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    if {![dict exists $clock_pins [get_full_name $pins]]} {
        miss "reference pin $name is no register clock pin of $clock"
    } else {
        puts "handoff: reference $clock $name"
    }
}

# ============================================================================
# Endpoints
# ============================================================================

# Spare flops have their clock pins tied off, so a warning that lists only
# those is reported apart and passes
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay}
set warnings {}
foreach line [split $report "\n"] {
    if {[regexp {^Warning} $line]} {
        lappend warnings [list $line {}]
    } elseif {[llength $warnings] && [string trim $line] ne ""} {
        lset warnings end 1 [concat [lindex $warnings end 1] [list [string trim $line]]]
    } elseif {[string trim $line] ne ""} {
        puts "handoff: timing: $line"
    }
}
foreach warning $warnings {
    lassign $warning message pins
    set others [lsearch -all -inline -not -regexp $pins {^spare_[0-9]+_[0-9]+_dff/CLK$}]
    if {[llength $pins] && ![llength $others]} {
        puts "handoff: spare flops: $message"
        continue
    }
    miss "timing: $message"
    foreach pin $pins {
        puts "handoff: timing:   $pin"
    }
}

puts "handoff: done"
