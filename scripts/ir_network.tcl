# ----------------------------------------------------------------------------
# ir_network.tcl  resistive network of one supply net as a SPICE list
# ----------------------------------------------------------------------------
#
# Reads the routed layout that a sign-off run exported, gives each layer the
# resistance that the run's drop analysis used, and writes the net's
# resistors with write_pg_spice. The supply pins of the layout are the M7
# strap ends, the feed that the drop analysis uses. OpenROAD 26Q2 stops with
# "map::at" once it has written the resistors, before the sinks, so the list
# is accepted only if it ends in the "* Sinks" header; ir_decompose.py adds
# the sinks itself and checks its solution against the run's voltages.
#
# Environment: IR_ODB (layout), or IR_DEF and IR_LEFS (a layout that no
# sign-off run has exported yet, with its LEF files), IR_NET (VDD or VSS),
# IR_OHMS (layer and ohms pairs, as a Tcl list), IR_OUT (SPICE file to write).

if {[info exists ::env(IR_DEF)] && $::env(IR_DEF) ne ""} {
    foreach lef $::env(IR_LEFS) {
        read_lef $lef
    }
    read_def $::env(IR_DEF)
} else {
    read_db $::env(IR_ODB)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

foreach {layer ohms} $::env(IR_OHMS) {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
        puts "ir_network: no layer $layer"
        exit 1
    }
    $found setResistance $ohms
}

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

if {[catch {write_pg_spice -net $::env(IR_NET) $::env(IR_OUT)} message]} {
    puts "ir_network: write_pg_spice stopped: $message"
}

if {[catch {exec grep -c {^\* Sinks} $::env(IR_OUT)} sinks] || $sinks != 1} {
    puts "ir_network: $::env(IR_OUT) ends before the sinks"
    exit 1
}
puts "ir_network: $::env(IR_NET) written to $::env(IR_OUT)"
