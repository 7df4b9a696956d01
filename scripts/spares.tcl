# Spare cells of a database by kind and region, used and left (make spares LEVEL=...); it failed as it should on the base's final database, which has none.
source flow/common.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# regions as the floorplan draws them: the bank columns, the band above them, and the
# ordering and control split of that band at 55/155 of the core
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_width [expr {[um [$core xMax]] - $core_left}]
set control_left [expr {$core_left + $core_width * 55.0 / 155.0}]
set columns [dict create]
set banks_top 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set columns [um [$box xMin]] [um [$box xMax]]
    set banks_top [expr {max($banks_top, [um [$box yMax]])}]
}
set edges {}
foreach left [lsort -real [dict keys $columns]] { lappend edges $left [dict get $columns $left] }
if {[llength $edges] != 8} { error "spares: [expr {[llength $edges] / 2}] bank columns found, 4 expected" }
set region_names {{store channel} {buffer control} {load channel} L2}

proc region {x y} {
    global banks_top control_left edges region_names
    if {$y >= $banks_top} { return [expr {$x < $control_left ? "ordering" : "control"}] }
    for {set gap 0} {$gap < 3} {incr gap} {
        if {$x >= [lindex $edges [expr {2 * $gap + 1}]] && $x < [lindex $edges [expr {2 * $gap + 2}]]} {
            return [lindex $region_names $gap]
        }
    }
    if {$x >= [lindex $edges 7]} { return L2 }
    return "bank column"
}

# A spare is in use once a change has wired it: a gate whose input or output left the group's
# tie net, a flop whose D did. A flop's scan and clock pins are wired from the start.
proc net_name {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}
set counts [dict create]
set kinds {}
set regions {}
set spares 0
set used_names {}
foreach inst [$block getInsts] {
    if {![regexp {^spare([0-9]+)_([a-z]+)[0-9]*$} [$inst getName] -> group kind]} continue
    if {$kind eq "tie"} continue
    incr spares
    set tie spare${group}_low
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set name [net_name $iterm]
        if {$kind eq "flop"} {
            if {$pin eq "D" && $name ne $tie} { set used 1 }
        } elseif {[$iterm isInputSignal] && $name ne $tie} {
            set used 1
        } elseif {[$iterm isOutputSignal] && $name ne ""} {
            set used 1
        }
    }
    set cell [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {}]
    lassign [$inst getLocation] x y
    set place [region [um $x] [um $y]]
    if {[lsearch -exact $kinds $cell] < 0} { lappend kinds $cell }
    if {[lsearch -exact $regions $place] < 0} { lappend regions $place }
    dict incr counts "$cell,$place,[expr {$used ? "used" : "left"}]"
    if {$used} { lappend used_names [$inst getName] }
}
if {$spares == 0} { error "spares: the database has no spare cells" }

# one line per kind: used / all in each region
puts "spares by kind and region, used / all"
puts [format "%-10s %s" kind [join [lmap place $regions { format "%-15s" $place }] ""]]
set all_used 0
foreach cell $kinds {
    set line [format "%-10s" $cell]
    foreach place $regions {
        set used [expr {[dict exists $counts "$cell,$place,used"] ? [dict get $counts "$cell,$place,used"] : 0}]
        set left [expr {[dict exists $counts "$cell,$place,left"] ? [dict get $counts "$cell,$place,left"] : 0}]
        incr all_used $used
        append line [format "%-15s" "$used / [expr {$used + $left}]"]
    }
    puts $line
}
puts "used: [lsort -dictionary $used_names]"
puts "spares: $all_used of $spares used, [expr {$spares - $all_used}] left"
