# Detailed route of an ECO's change, then rounds of repair on extracted parasitics as in the
# base's last stage, with every cell that stands held in place. ECO_DIR names the level's folder.
source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set out_dir $::env(ECO_DIR)
set reports $out_dir/reports
read_views {SS TT FF}
read_db $out_dir/eco_change.odb
read_sdc constraints/vlsu_func.sdc
set_cell_rules
set_wire_values
set_layers
set block [ord::get_db_block]
unset_dont_use [get_lib_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

puts "eco: [eco_detailed_route $reports/eco_drc.rpt] markers after the first detailed route"

proc extract {} {
    global platform out_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/eco.spef
    read_spef $out_dir/eco.spef
}

# the nets of the pins that a limit report lists
proc listed_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        set inst [$block findInst [eco_name [file dirname $name]]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [file tail $name]] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    close $file
    return $nets
}

# Rounds of repair on a fresh extraction, until nothing misses or three rounds are done; a
# fourth extraction only reports. Repairs add and size cells but move none, and the cells
# that stand are held while the new ones are legalized. Hold is padded to 3 ps at the ends
# under it, as in the base's last stage.
for {set round 1} {$round <= 4} {incr round} {
    extract
    report_check_types -max_slew -max_capacitance -violators > $reports/eco_round$round.rpt
    set slow [listed_nets $reports/eco_round$round.rpt]
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco: round %d, %d nets over a limit, worst setup %.1f ps, worst hold %.1f ps" $round [dict size $slow] $setup $hold]
    if {(![dict size $slow] && $setup >= 0 && $hold >= 2.0) || $round == 4} break

    set snapshot [eco_snapshot]
    set before [eco_net_pins]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -hold -hold_margin 3 -hold_missed_only -skip_cell_moves
    repair_timing -setup -skip_pin_swap -skip_cell_moves
    eco_legalize $snapshot
    set again [eco_unroute $before]
    dict for {name net} $slow {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr again }
    }
    puts "eco: round $round routes $again nets again"
    global_route -end_incremental
    eco_detailed_route $reports/eco_drc.rpt
    global_connect
}
write_db $out_dir/eco_route.odb
