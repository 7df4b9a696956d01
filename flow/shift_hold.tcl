# Hold repair in scan shift.
source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_cts {SS TT FF} constraints/vlsu_shift.sdc
set_wire_rc -clock -layer M5

# The timer passes no clock through an ICG whose test pin is held at 1, which would leave
# every gated register untimed here. So scan_en is held at 1 on the flops' scan enables
# alone, and the gates pass the clock as they do in function; the clock arcs are the same.
unset_case_analysis [get_ports scan_en]
set scan_enables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend scan_enables [sta::db_to_sta_pin [$inst findITerm SE]] }
}
set_case_analysis 1 $scan_enables
puts "shift hold: scan enable held on [llength $scan_enables] flops"

estimate_parasitics -placement
report_worst_slack -min
# Large delay cells first for the ends that miss by more, then the smallest that do, and no
# padding of ends that meet hold, as in the tree stage.
unset_dont_use [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin -8
unset_dont_use [get_lib_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 2 -hold_missed_only

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 8_shift_hold
