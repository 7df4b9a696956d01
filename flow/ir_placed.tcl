# First look at the grid's static drop, on the placed design with estimated activity.
source flow/common.tcl
load_stage 6_detail_place
estimate_parasitics -placement

# Activity is estimated here; sign-off takes it from the workload run.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
foreach macro [get_cells -hierarchical -filter "ref_name == $macro_master" *] {
    set_pdnsim_inst_power -inst [get_full_name $macro] -power 0.0015
}
report_power > $pnr_dir/reports/6_placed_power.rpt

# Bumps at 50 um per rail, the two rails interleaved by half a pitch, as the plan assumes.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
foreach {net offset volts} {VDD 12.5 0.7 VSS 37.5 0.0} {
    set sources $pnr_dir/reports/bumps_$net.csv
    set file [open $sources w]
    for {set x $offset} {$x < $width} {set x [expr {$x + 50.0}]} {
        for {set y $offset} {$y < $height} {set y [expr {$y + 50.0}]} {
            puts $file "$x,$y,16,$volts"
        }
    }
    close $file
    analyze_power_grid -net $net -vsrc $sources -error_file $pnr_dir/reports/6_placed_ir_$net.err
}
