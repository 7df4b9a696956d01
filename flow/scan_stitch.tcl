# Scan chains, stitched by location.
source flow/common.tcl
# A revision with spare cells stitches the placement that holds them.
load_stage [expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "4_global_place"}]

set block [ord::get_db_block]

# Sixteen chains of nearly equal length, scan_in[i] to chain i to scan_out[i]. SDFH has only
# QN, so every flop inverts the shifted data, which the test patterns allow for.
set chain_count 16

# Removes a net that nothing reads any more, with the tie cells, buffers and inverters that drove it.
proc drop_constant {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
            error "scan stitch: [$inst getName] drives a scan output and is no tie cell, buffer or inverter"
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { drop_constant $input }
    }
    odb::dbNet_destroy $net
}

# flops with their places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flop_count [llength $flops]

# Chain i takes the slice of the die whose scan_in pin lies furthest left among those not
# yet served, so that the chains fan out from their pins on the north edge.
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [[$block findBTerm scan_in\[$chain\]] getFirstPinLocation] placed x y
    lappend order [list $chain $x]
}
set order [lsort -integer -index 1 $order]
set flops [lsort -integer -index 0 $flops]
set start 0
for {set slot 0} {$slot < $chain_count} {incr slot} {
    set chain [lindex $order $slot 0]
    set length [expr {$flop_count / $chain_count + ($slot < $flop_count % $chain_count)}]
    set slice [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Down the west half of the slice and back up the east half, so the chain ends near its pins.
    set half [expr {$length / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $slice 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $slice $half end]]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach flop [concat $down $up] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        # a kept register that nothing reads has an open output
        if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block [$inst getName]_scan] }
        set net [$output getNet]
    }

    # The chain's last flop drives scan_out in place of the constant that held it low.
    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    drop_constant $old
    $port connect $net
    puts "scan stitch: chain $chain has $length flops"
}
save_stage 5_scan_stitch
