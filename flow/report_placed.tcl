# Timing of the placed design at SS in the functional mode, with ideal clocks.
source flow/common.tcl
load_stage 6_detail_place
estimate_parasitics -placement

set reports $pnr_dir/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/6_placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/6_placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_placed_electrical.rpt

# Every endpoint must be timed and every clock pin clocked.
with_output_to_variable gaps { check_setup -verbose }
set file [open $reports/6_placed_check_setup.rpt w]
puts -nonewline $file $gaps
close $file

set summary [open $reports/6_placed_timing.txt w]
puts $summary "mode func, corner SS, clocks ideal, parasitics from placement"
puts $summary [format "setup_worst_slack_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -max])}]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_worst_slack_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_wns_ps %.1f" [expr {min(0.0, [sta::worst_slack -min])}]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

# SLVT share of the standard cells, taps aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *WELLTAP* [$master getType]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts $summary "cells $cells"
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
puts [read [open $reports/6_placed_timing.txt]]
if {[string trim $gaps] ne ""} { error "the constraints leave gaps:\n$gaps" }
