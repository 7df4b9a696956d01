# Procedures of the ECO stages: new scan flops on existing clock nets and chains, the ECO's
# synthesized logic wired into the database, placement of new cells beside what they join,
# and repair and routing of what changed with the rest of the layout held.

# The database keeps the escapes of the netlist's bus brackets in instance names.
proc eco_name {name} { string map {[ \\[ ] \\]} $name }

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst [eco_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc eco_pin_net {name pin} {
    set net [[[eco_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: $name/$pin is not connected" }
    return $net
}

# Whether a load pin lies on a scan link: a scan input, or a buffer whose loads all do, as
# where hold repair padded the link.
proc eco_scan_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {![eco_scan_load $load]} { return 0 }
    }
    return 1
}

# Instances and their places before the change, to hold them in place and count what moved.
proc eco_snapshot {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $places
}

# Scan chains of the block, traced from each scan_in through scan inputs and the buffers and
# inverters of the links: for each chain, its flops with their places.
proc eco_through_buffers {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend nets {*}[eco_through_buffers [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $nets
}

proc eco_trace_chains {} {
    set block [ord::get_db_block]
    set ::eco_chains {}
    set seen [dict create]
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while {1} {
            set next ""
            foreach branch [eco_through_buffers $net] {
                foreach iterm [$branch getITerms] {
                    if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
                }
            }
            if {$next eq "" || [dict exists $seen [$next getName]]} break
            dict set seen [$next getName] 1
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        }
        lappend ::eco_chains $flops
    }
    set lengths [lmap flops $::eco_chains { llength $flops }]
    puts "eco: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# The flop to stitch a new one in front of: the nearest flop of the nearest chain that stays
# within the chains' balance (2% of the longest, as the floorplan check holds them), so that
# a cluster of new flops spreads over the chains around it.
proc eco_chain_place {x y} {
    set lengths [lmap flops $::eco_chains { llength $flops }]
    set longest [tcl::mathfunc::max {*}$lengths]
    set ceiling [expr {[tcl::mathfunc::min {*}$lengths] + max(3, int(0.02 * $longest)) - 1}]
    set best ""
    for {set chain 0} {$chain < [llength $::eco_chains]} {incr chain} {
        if {[lindex $lengths $chain] + 1 > $ceiling} continue
        foreach flop [lindex $::eco_chains $chain] {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $chain $flop] }
        }
    }
    if {$best eq ""} { error "eco: no chain has room for another flop" }
    lassign $best distance chain flop
    return [list $chain $flop]
}

# A new scan flop of the same cell as its sibling, clocked by the sibling's clock net and
# placed on it for legalizing. It is stitched into a chain (eco_chain_place) just ahead of a
# flop there: it takes over that flop's scan input and drives it, with that flop's scan enable.
proc eco_flop {name sibling_name} {
    set block [ord::get_db_block]
    set sibling [eco_inst $sibling_name]
    set master [$sibling getMaster]
    set flop [odb::dbInst_create $block $master [eco_name $name]]
    [$flop findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    lassign [$sibling getLocation] x y
    lassign [eco_chain_place $x $y] chain next
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    set scan_in [$next findITerm SI]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$flop findITerm SI] connect $chain_net
    set output [odb::dbNet_create $block [eco_name $name]_QN]
    [$flop findITerm QN] connect $output
    $scan_in connect $output
    set flops [lindex $::eco_chains $chain]
    lset ::eco_chains $chain [linsert $flops [lsearch -exact $flops $next] $flop]
    $flop setLocation $x $y
    $flop setOrient [$sibling getOrient]
    $flop setPlacementStatus PLACED
    return $flop
}

# Gate-level netlist of one module as written by synthesis: ports with their ranges, and the
# cells with the net on each pin.
proc eco_read_netlist {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set ports [dict create]
    foreach {line direction range name} [regexp -all -inline {\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $text] {
        set msb 0
        set lsb 0
        regexp {\[(\d+):(\d+)\]} $range -> msb lsb
        dict set ports $name [list $direction $msb $lsb [expr {$range ne ""}]]
    }
    set cells {}
    foreach {all master inst body} [regexp -all -inline {\n\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set pins [dict create]
        foreach {match pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $body] {
            dict set pins $pin $net
        }
        lappend cells [list $master $inst $pins]
    }
    if {![llength $cells]} { error "eco: no cells read from $file" }
    if {[regexp {\massign\M} $text]} { error "eco: $file has assignments, which the ECO stage does not wire" }
    return [list $ports $cells]
}

# Wires the cells of a netlist into the block. connections maps each port bit, as the
# netlist names it (first_n[3], or negative_n), to a net of the block: an input's net is read,
# and an output's net must have no driver yet. Every port bit must be mapped. New instances
# and internal nets get the prefix. Returns the new instances.
proc eco_add_logic {file prefix connections} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [eco_read_netlist $file] ports cells
    dict for {name port} $ports {
        lassign $port direction msb lsb bus
        if {$bus} {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                if {![dict exists $connections "$name\[$bit\]"]} { error "eco: port bit $name\[$bit\] is not mapped" }
            }
        } elseif {![dict exists $connections $name]} {
            error "eco: port $name is not mapped"
        }
        if {$direction eq "output"} {
            foreach key [concat [dict keys $connections "$name\\\[*"] [dict keys $connections $name]] {
                if {[[dict get $connections $key] getFirstOutput] ne "NULL"} { error "eco: the net for $key already has a driver" }
            }
        }
    }
    set nets [dict create]
    set added {}
    foreach cell $cells {
        lassign $cell master_name inst_name pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "eco: no cell $master_name" }
        set inst [odb::dbInst_create $block $master $prefix[string trim $inst_name _\\]]
        lappend added $inst
        dict for {pin net_name} $pins {
            if {[dict exists $connections $net_name]} {
                set net [dict get $connections $net_name]
            } elseif {[dict exists $nets $net_name]} {
                set net [dict get $nets $net_name]
            } else {
                set net [odb::dbNet_create $block $prefix[string trim $net_name _\\]]
                dict set nets $net_name $net
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "eco: $master_name has no pin $pin" }
            $iterm connect $net
        }
    }
    return $added
}

# New cells go to the mean place of the placed cells that they connect to, found outwards
# from the existing logic, and are then legalized with every other cell held.
proc eco_place {added} {
    set pending $added
    for {set pass 0} {[llength $pending] && $pass < 20} {incr pass} {
        set left {}
        foreach inst $pending {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {![llength $xs]} {
                lappend left $inst
                continue
            }
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending]} { error "eco: [llength $pending] new cells have no placed neighbour" }
}

# Legalizes the new and changed cells with every cell of the snapshot held where it stands.
proc eco_legalize {snapshot} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} continue
        lassign [dict get $snapshot $name] location orient master
        if {$master ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] in {PLACED LEGAL}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# Cells added, resized, moved and removed against the snapshot
proc eco_count {label snapshot} {
    set added 0
    set resized 0
    set moved 0
    set seen [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            if {![string match FILLER* [[$inst getMaster] getName]]} { incr added }
            continue
        }
        dict set seen $name 1
        lassign [dict get $snapshot $name] location orient master
        if {$master ne [[$inst getMaster] getName]} { incr resized }
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { incr moved }
    }
    set removed 0
    dict for {name entry} $snapshot {
        if {![dict exists $seen $name] && ![string match FILLER* [lindex $entry 2]]} { incr removed }
    }
    set total [expr {[dict size $snapshot]}]
    puts [format "eco %s: %d cells added, %d resized, %d moved, %d removed of %d (%.2f%% moved or removed)" \
        $label $added $resized $moved $removed $total [expr {100.0 * ($moved + $removed) / $total}]]
}

# pins and places of each signal and clock net, to find the nets that a change touches
proc eco_net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Removes the wires of every net whose pins changed or moved since the snapshot of net pins,
# so that the incremental global route and the detailed route lay them again.
proc eco_unroute {before} {
    set block [ord::get_db_block]
    set again 0
    dict for {name pins} [eco_net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr again
    }
    return $again
}

# Detailed route of what changed, called again while markers fall
proc eco_detailed_route {report} {
    detailed_route -output_drc $report -verbose 1
    set left [detailed_route_num_drvs]
    for {set call 2} {$left > 0 && $call <= 4} {incr call} {
        detailed_route -output_drc $report -verbose 1
        set gained [expr {$left - [detailed_route_num_drvs]}]
        set left [detailed_route_num_drvs]
        puts "eco: route call $call leaves $left markers"
        if {$gained <= 0} break
    }
    return $left
}
