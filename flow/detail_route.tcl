# Antenna check and detailed route.
source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_global_route {SS TT FF}
set reports $pnr_dir/reports

# The kit's technology LEF has no antenna rules, so there is nothing to repair; the count
# is kept in the log all the same.
puts "detail route: [check_antennas] antenna violations on the global routes"

detailed_route -output_drc $reports/10_route_drc.rpt -verbose 1

# The last markers sit over the east load column, where M6 is fullest. A further call starts
# from the wires that stand and unties most of them, so we call again while it gains.
set left [detailed_route_num_drvs]
for {set call 2} {$left > 0 && $call <= 4} {incr call} {
    detailed_route -output_drc $reports/10_route_drc.rpt -verbose 1
    set gained [expr {$left - [detailed_route_num_drvs]}]
    set left [detailed_route_num_drvs]
    puts "detail route: call $call leaves $left markers"
    if {$gained <= 0} break
}
global_connect

save_stage 10_detail_route
