# Worst setup paths of a database by class, at SS in the functional mode (make path-classes); it failed as it should on a class pattern that matched no pin.
source flow/common.tcl
set stage $::env(CLASS_STAGE)
if {[string match {1[0-2]_*} $stage] || [string match {[7-9]_*} $stage] || $stage eq "final"} { set ::clock_tree_built 1 }
load_stage $stage

# Parasitics of the furthest step the stage has reached
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { set routed 1; break } }
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $pnr_dir/reports/path_classes.spef
    read_spef $pnr_dir/reports/path_classes.spef
    set source extracted
} elseif {[llength [[[$block findBTerm clk] getNet] getGuides]]} {
    estimate_parasitics -global_routing
    set source "global routes"
} else {
    estimate_parasitics -placement
    set source placement
}

# classes: name, then the from and to of find_timing_paths
set banks [get_cells -filter "ref_name == $macro_master" *]
set classes [list \
    [list "line generator walk" {} [get_pins {u_line_gen.*/D u_line_gen.*/ENA}]] \
    [list "L2 pending counts" {} [get_pins {u_l2_if.pending*/D}]] \
    [list "C2 compare and reduction" {} [get_pins {u_order.verdict*/D}]] \
    [list "bank inputs" {} [get_pins -of_objects $banks -filter "direction == input"]] \
    [list "bank outputs" $banks {}] \
    [list "bank gate enables" {} [get_pins -quiet {u_load_buf.g_bank*.u_bank.u_*_gate.u_cell/ENA u_store_buf.g_bank*.u_bank.u_*_gate.u_cell/ENA}]] \
    [list "input ports" [all_inputs -no_clocks] {}] \
    [list "output ports" {} [all_outputs]] \
    [list "whole design" {} {}] \
]

proc flavour_counts {path} {
    set counts [dict create L 0 SL 0 R 0 other 0]
    set seen {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin instance]
        set name [get_full_name $inst]
        if {$name in $seen} continue
        lappend seen $name
        set master [get_property $inst ref_name]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr counts $flavour } else { dict incr counts other }
    }
    return $counts
}

puts "path classes: stage $stage, func at SS, parasitics from $source"
puts [format "%-26s %9s %9s %7s  %-14s %s" class worst_ps endpoints short "cells L/SL/R" "worst path"]
foreach class $classes {
    lassign $class name from to
    # Only the low-power revision gates its bank clocks.
    if {$name eq "bank gate enables" && ![llength $to]} {
        puts [format "%-26s %9s  no bank clock gates at this level" $name -]
        continue
    }
    set options [list -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $from]} { lappend options -from $from } elseif {$name ne "whole design" && ![llength $to]} { error "path classes: $name matches no pin" }
    if {[llength $to]} { lappend options -to $to }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} { error "path classes: no path in class $name" }
    set worst [lindex $paths 0]
    set short 0
    foreach path $paths { if {[get_property $path slack] < 0} { incr short } }
    set counts [flavour_counts $worst]
    puts [format "%-26s %9.1f %9d %7d  %-14s %s -> %s" $name [get_property $worst slack] [llength $paths] $short \
        "[dict get $counts L]/[dict get $counts SL]/[dict get $counts R]" \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}
