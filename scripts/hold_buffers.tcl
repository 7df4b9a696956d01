# Hold buffers of a database by the class of the ends they serve (make hold-buffers); it failed as it should on a copy of the ECO revision's final database with one hold buffer's output cut (disconnect, write_db).
source flow/common.tcl
read_views SS
read_db $::env(CHECK_DB)
read_sdc $func_sdc
set block [ord::get_db_block]
set registers [port_registers]

# class of one load pin at the end of a chain of hold buffers
proc end_class {iterm registers} {
    global macro_master
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
        if {$pin eq "SI"} { return scan }
        if {$pin eq "D"} { return [expr {[dict exists $registers [$inst getName]] ? "port" : "data"}] }
    }
    if {$master eq $macro_master} { return bank }
    if {[string match ICG* $master] && $pin eq "ENA"} { return "gate enable" }
    return other
}

# Each buffer counts once, for the first class in this order among the timing ends that it
# reaches, through other hold buffers and logic.
set order {bank "gate enable" port data scan other}
set counts [dict create]
foreach class $order { dict set counts $class 0 }
set buffers 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr buffers
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "hold buffers: [$inst getName] drives no net" }
    set found {}
    foreach end [get_fanout -from [sta::db_to_sta_pin $output] -endpoints_only] {
        lappend found [end_class [sta::sta_to_db_pin $end] $registers]
    }
    if {![llength $found]} { error "hold buffers: [$inst getName] reaches no end" }
    foreach class $order {
        if {$class in $found} { dict incr counts $class; break }
    }
}
if {!$buffers} { error "hold buffers: no hold buffer in $::env(CHECK_DB)" }
set parts {}
foreach class $order { lappend parts "$class [dict get $counts $class]" }
puts "hold buffers: $buffers, by the ends they serve: [join $parts {, }]"
