# Clock tree of a database at one corner (make clock-report, make checks); it failed as it should on build/bad/7_cts.odb, a copy with one bank leaf set to BUFx2 (replace_cell, write_db), and on build/checks/bad/12_final_clock.odb, a copy with the 1,040 LVT tree buffers set to RVT (swapMaster), at 374 ps of insertion at SS.
source flow/common.tcl
set corner $::env(CLOCK_CORNER)
set ::clock_tree_built 1
read_views $corner
read_db $::env(CHECK_DB)
read_sdc $func_sdc
set_cell_rules
set_wire_values
set block [ord::get_db_block]
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : $pnr_dir}]
file mkdir $out_dir/reports

# Parasitics from the furthest step the database has reached
set clock_net [[$block findBTerm clk] getNet]
set routed [expr {[[lindex [$clock_net getITerms] 0] getNet] ne "NULL" && [$clock_net getWire] ne "NULL"}]
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/clock_$corner.spef
    read_spef $out_dir/clock_$corner.spef
    set source extracted
} elseif {[llength [$clock_net getGuides]]} {
    estimate_parasitics -global_routing
    set source "global routes"
} else {
    estimate_parasitics -placement
    set source placement
}

# Arrival midway between the early and the late edge, so that the derates cancel, and the slower edge's slew.
proc arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
proc slew {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    expr {1e12 * max([$pin slew rise max], [$pin slew fall max])}
}

set registers {}
set banks {}
set slews {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set iterm [$inst findITerm CLK]
        lappend registers [arrival $iterm]
        lappend slews [list [slew $iterm] [$inst getName]/CLK]
    } elseif {$master eq $macro_master} {
        foreach pin {rclk wclk} {
            set iterm [$inst findITerm $pin]
            lappend banks [list [arrival $iterm] [$inst getName]/$pin]
            lappend slews [list [slew $iterm] [$inst getName]/$pin]
        }
    }
}
if {[llength $registers] < 10000 || [llength $banks] != 32} {
    error "clock report: found [llength $registers] registers and [llength $banks] bank clock pins, expected about 14,800 and 32"
}

set earliest [tcl::mathfunc::min {*}$registers]
set latest [tcl::mathfunc::max {*}$registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set bank_times [lmap bank $banks { lindex $bank 0 }]
set worst_slew [lindex [lsort -real -decreasing -index 0 $slews] 0]

# Limits: clock pin slew at TT within ASAP7's 60 ps, and every bank pin inside the span of
# the register arrivals, which is what balancing the bank leaves to the register leaves means.
# Skew stays within the 40 ps that the tree is built to. Insertion stays within a quarter of
# the period (312 ps): the sc_ outputs have 405 ps inside the block for the latency, the
# flop's clock-to-output delay and the wire to the pin, and this leaves over 90 ps for the
# last two. The 900 MHz grade keeps the same bound, since it shares the base's clock plan and
# its place in the chip's tree.
set misses {}
if {$corner eq "TT" && [lindex $worst_slew 0] > 60.0} {
    lappend misses [format "clock pin slew %.1f ps at %s, over 60 ps" {*}$worst_slew]
}
if {$latest - $earliest > 40.0} {
    lappend misses [format "skew %.1f ps, over 40 ps" [expr {$latest - $earliest}]]
}
if {$latest > 312.0} {
    lappend misses [format "insertion %.1f ps, over 312 ps" $latest]
}
foreach bank $banks {
    lassign $bank time pin
    if {$time < $earliest || $time > $latest} {
        lappend misses [format "%s arrives at %.1f ps, outside the registers' %.1f to %.1f ps" $pin $time $earliest $latest]
    }
}

set report [open $out_dir/reports/clock_$corner.txt w]
foreach channel [list stdout $report] {
    puts $channel "corner $corner, [file tail $::env(CHECK_DB)], parasitics from $source, arrivals midway between early and late"
    puts $channel [format "registers            %d" [llength $registers]]
    puts $channel [format "insertion_min_ps     %.1f" $earliest]
    puts $channel [format "insertion_mean_ps    %.1f" $mean]
    puts $channel [format "insertion_max_ps     %.1f" $latest]
    puts $channel [format "skew_ps              %.1f" [expr {$latest - $earliest}]]
    puts $channel [format "bank_offset_min_ps   %.1f" [expr {[tcl::mathfunc::min {*}$bank_times] - $mean}]]
    puts $channel [format "bank_offset_max_ps   %.1f" [expr {[tcl::mathfunc::max {*}$bank_times] - $mean}]]
    puts $channel [format "clock_slew_max_ps    %.1f at %s" {*}$worst_slew]
    foreach miss $misses { puts $channel "miss: $miss" }
}
close $report
set summary [format "skew %.1f ps, insertion %.1f to %.1f ps, slew %.1f ps" [expr {$latest - $earliest}] $earliest $latest [lindex $worst_slew 0]]
if {[llength $misses]} { error "clock report: [llength $misses] misses at $corner, $summary" }
puts "clock report: $corner passed, $summary"
