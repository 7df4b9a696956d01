# Scan chain lengths and polarities of a layout netlist, for the shift simulation (scripts/scan_shift.sh); on build/checks/bad/scan_broken.v it found chain 15 cut after 151 flops and ending at no scan_out, as it should.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeregfile_128x64.lef
suppress_message ORD 2011
read_verilog $::env(SCAN_NETLIST)
link_design vlsu
set block [ord::get_db_block]

# Nets reached through buffers and inverters, each with the count of inversions on the way.
# Repair puts buffers at the ports, hold buffers on the scan links and now and then a pair of
# inverters in place of a buffer.
proc through_buffers {net {inversions 0}} {
    set nets [list [list $net $inversions]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $cell]} continue
        lappend nets {*}[through_buffers [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $cell]}]]
    }
    return $nets
}

# scan_in[i] through SI and QN until no flop follows; the end may or may not be scan_out[i]
set report [open $::env(SCAN_LENGTHS) w]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set inversions 0
    set visited [dict create]
    while {1} {
        set next ""
        foreach branch [through_buffers $net] {
            foreach iterm [[lindex $branch 0] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { lassign [list [$iterm getInst] [lindex $branch 1]] next hops }
            }
        }
        if {$next eq "" || [dict exists $visited $next]} break
        dict set visited $next 1
        incr length
        incr inversions [expr {$hops + 1}]
        set net [[$next findITerm QN] getNet]
    }
    set end open
    foreach branch [through_buffers $net] {
        if {"scan_out\[$chain\]" in [lmap bterm [[lindex $branch 0] getBTerms] { $bterm getName }]} {
            set end scan_out
            incr inversions [lindex $branch 1]
        }
    }
    puts $report "$chain $length [expr {$inversions % 2}] $end"
    puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}], ends at [expr {$end eq "open" ? "no scan_out" : "scan_out\[$chain\]"}]"
}
close $report
