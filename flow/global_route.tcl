# Global route, with timing on its wires and the load on each layer over the bank columns.
source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_shift_hold {SS TT FF}
set block [ord::get_db_block]
set reports $pnr_dir/reports

# The platform keeps a quarter of every layer in hand for pin access and vias. M6 is busy
# only over the bank columns, where no pin or via below takes a track and the grid's straps
# are already blockages; with the quarter kept there it overflowed by over 2,000 tracks, on
# edges that all had free tracks, and with a tenth by a few. So M6 keeps nothing in hand.
# The other layers keep a fifth: the rows use at most a third of them, and the last
# overflow lay in the die's margin under the east load column, where no cell needs access.
set_global_routing_layer_adjustment M2-M7 0.20
set_global_routing_layer_adjustment M6 0.0
global_route -congestion_report_file $reports/9_congestion_first.rpt -verbose

# Slew, load and timing on the routes, repaired as in the tree stage, and the touched nets
# routed again. Long routes to the port buffers broke the slew limit at sign-off.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
# Hold as in the tree stage: large delay cells first, and no padding of ends that meet it
set port_registers [port_registers]
hold_census "before repair" 2 $port_registers
unset_dont_use [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin -8
unset_dont_use [get_lib_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 2 -hold_missed_only
hold_census "after repair" 2 $port_registers
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
global_connect

# The repaired design is routed once more from scratch, for guides and a congestion report
# of its own; the make flow starts detailed routing only if that route has no overflow.
file delete $reports/9_congestion.rpt
global_route -congestion_report_file $reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Wires over the bank columns. M1 to M4 are blocked over the banks, so nets cross a column
# east to west on M6 alone and run along it on M5 and M7. For each column and layer we count
# the nets whose guides cross the column's centre line, against the tracks on that line that
# the grid's straps leave free.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}

proc straps_across {layer horizontal position low high} {
    set covered 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] ne $layer || [$wire isVia]} continue
                if {$horizontal} {
                    if {[$wire xMin] > $position || [$wire xMax] < $position} continue
                    set covered [expr {$covered + max(0, min([$wire yMax], $high) - max([$wire yMin], $low))}]
                } else {
                    if {[$wire yMin] > $position || [$wire yMax] < $position} continue
                    set covered [expr {$covered + max(0, min([$wire xMax], $high) - max([$wire xMin], $low))}]
                }
            }
        }
    }
    return $covered
}

set file [open $reports/9_column_layers.txt w]
puts $file [format "%-22s %-5s %8s %8s %6s" column layer nets tracks load]
foreach x [lsort -integer [dict keys $columns]] {
    set stack [dict get $columns $x]
    set bottom [tcl::mathfunc::min {*}[lmap bank $stack { lindex $bank 0 }]]
    set top [tcl::mathfunc::max {*}[lmap bank $stack { lindex $bank 1 }]]
    set right [lindex $stack 0 2]
    set centre_x [expr {($x + $right) / 2}]
    set centre_y [expr {($bottom + $top) / 2}]
    foreach layer_name {M5 M6 M7} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        set crossing [dict create]
        foreach net [$block getNets] {
            foreach guide [$net getGuides] {
                if {[$guide getLayer] ne $layer} continue
                set box [$guide getBox]
                if {$horizontal} {
                    if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x && [$box yMax] > $bottom && [$box yMin] < $top} { dict set crossing [$net getName] 1 }
                } else {
                    if {[$box yMin] <= $centre_y && [$box yMax] >= $centre_y && [$box xMax] > $x && [$box xMin] < $right} { dict set crossing [$net getName] 1 }
                }
            }
        }
        set pitch [$layer getPitch]
        if {$horizontal} {
            set span [expr {$top - $bottom}]
            set blocked [straps_across $layer 1 $centre_x $bottom $top]
        } else {
            set span [expr {$right - $x}]
            set blocked [straps_across $layer 0 $centre_y $x $right]
        }
        set tracks [expr {int(($span - $blocked) / $pitch)}]
        puts $file [format "%-22s %-5s %8d %8d %5.0f%%" [format "x %.1f to %.1f um" [expr {$x / double($dbu)}] [expr {$right / double($dbu)}]] \
            $layer_name [dict size $crossing] $tracks [expr {100.0 * [dict size $crossing] / $tracks}]]
    }
}
close $file
puts [read [open $reports/9_column_layers.txt]]

save_stage 9_global_route
