# Scan shift timing of a final layout at one corner, with every flop's clock through its gate (make checks); it failed as it should on the base's clock tree stage written as DEF, before the shift hold repair (hold -30.3 ps at FF, -25.1 ps on scan inputs, 2,420 ends under 0).
source flow/common.tcl
set corner $::env(SHIFT_CORNER)
set out_dir $::env(SHIFT_OUT)
file mkdir $out_dir
read_views $corner
read_def $::env(CHECK_DEF)

# Parasitics from the routes, or from placement for a layout that has none
set clock_net [[ord::get_db_block] findNet clk]
if {[$clock_net getWire] ne "NULL"} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/shift_$corner.spef
    read_spef $out_dir/shift_$corner.spef
    set source extracted
} else {
    set_wire_values
    estimate_parasitics -placement
    set source placement
}
set ::clock_tree_built 1
read_sdc constraints/vlsu_shift.sdc
set_propagated_clock [all_clocks]

# scan inputs with a hold check, and the worst of their hold slacks
proc timed_scan_inputs {pins} {
    set timed 0
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && abs($slack) < 1e6} {
            incr timed
            set worst [expr {min($worst, $slack)}]
        }
    }
    return [list $timed $worst]
}

set flops [get_cells -hierarchical * -filter "ref_name =~ SDFH*"]
set scan_inputs [lmap flop $flops { get_pins [get_full_name $flop]/SI }]
set scan_enables [lmap flop $flops { get_pins [get_full_name $flop]/SE }]
if {[llength $flops] < 10000} { error "shift timing: [llength $flops] scan flops, expected about 14,800" }
set port_timed [lindex [timed_scan_inputs $scan_inputs] 0]

# The kit's ICG takes its rising CLK to GCLK arc out under a constant on its test pin, so the
# shift constraints' case analysis on scan_en leaves every gated flop without a clock. Holding
# the flops' scan enables instead lets the gates pass the clock as in function, which is what
# the chip sees in shift, and times every scan input.
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 $scan_enables
lassign [timed_scan_inputs $scan_inputs] timed scan_hold

set hold [sta::worst_slack -min]
set setup [sta::worst_slack -max]
set hold_misses [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out_dir/shift_${corner}_hold.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out_dir/shift_${corner}_setup.rpt

set detail [format "%s at %s (%s): %d of %d scan inputs timed (%d with the case analysis on scan_en), hold %+.1f ps (scan inputs %+.1f) with %d ends under 0, setup %+.1f ps" \
    "shift timing" $corner $source $timed [llength $scan_inputs] $port_timed $hold $scan_hold $hold_misses $setup]
if {$timed != [llength $scan_inputs] || $hold < 0 || $setup < 0} {
    puts "$detail: FAIL"
    exit 1
}
puts "$detail: pass"
