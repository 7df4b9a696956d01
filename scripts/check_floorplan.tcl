# Floorplan, outline and scan targets of a placed or final database (make check-floorplan, make checks); it failed as it should on build/bad/6_detail_place.odb, a copy with one bank set to R0 (read_db, setOrient R0, write_db), on build/checks/bad/12_final_si.odb, a copy with one flop's SI moved to another chain, and against a frozen outline of 155 x 187 um; with CHECK_STAGE=final, fill-classes failed on build/checks/bad/12_final_fill_none.odb, a copy with one hold buffer renamed spare1, and on build/checks/bad/12_final_fill_two.odb, a copy with one flop renamed eco1_probe (rename, write_db), and the check stopped on 6_detail_place.odb, which has no routes.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set failures {}
proc judge {name ok detail} {
    puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { lappend ::failures "$name $detail" }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# utilization: cells, taps and macros over the core, without the fillers of the final
# database; scan flops, taps and port buffers come after the outline was sized at 46%, so
# 3 points either way are allowed
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {100.0 * $area / ($core_width * $core_height)}]

# The final database adds the tree, the repairs and each ECO's logic to an outline that stays
# frozen, so there the fill is a result of the flow: it is printed by class and not held to
# the band, which the floorplan and the placed database keep.
set final [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
if {!$final} {
    judge utilization [expr {abs($utilization - 46.0) <= 3.0}] [format "%.1f%% of the core, target 46 +- 3" $utilization]
}

# fill classes of the final database, from the names that synthesis and the flow give and
# the nets on each cell's pins
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
proc on_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 1 }
    }
    return 0
}

# Setup repair holds every buffer that the timing-driven placement and the later setup, slew
# and load repairs add, with the tie cells that repair copies, which take their load's name.
# An ECO's flops keep their register's name but drive a net named after themselves
# (flow/eco_common.tcl).
proc fill_classes {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    set flop [string match SDFH* $cell]
    set eco_flop 0
    if {$flop} {
        set output [[$inst findITerm QN] getNet]
        set eco_flop [expr {$output ne "NULL" && [$output getName] eq "${name}_QN"}]
    }
    set spare [regexp {^spare\d+_} $name]
    set classes {}
    if {[$master isBlock]} { lappend classes macros }
    if {$flop && !$eco_flop && !$spare} { lappend classes "scan flops" }
    if {[regexp {^_\d+_$} $name] || ([string match ICG* $cell] && [string match *.u_cell $name])} {
        lappend classes "other synthesized logic"
    }
    if {[$master getType] eq "CORE_WELLTAP"} { lappend classes taps }
    if {[regexp {^clkbuf_|_clock_buffer$|_clock_delay$} $name] && [drives_clock $inst]} { lappend classes "clock tree" }
    if {[regexp {^(input|output)\d+$} $name] && [on_port $inst]} { lappend classes "port buffers" }
    if {[regexp {^(rebuffer|load_slew|max_cap|wire)\d+$} $name] || ([string match CORE_TIE* [$master getType]] && [regexp {_\d+$} $name])} {
        lappend classes "setup repair"
    }
    if {[regexp {^hold\d+$} $name]} { lappend classes "hold buffers" }
    if {[regexp {^eco\d+_} $name] || $eco_flop} { lappend classes "ECO logic" }
    if {$spare} { lappend classes "spare cells" }
    return $classes
}

if {$final} {
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr wired }
    }
    if {!$wired} { error "floorplan check: CHECK_STAGE is final, but $::env(CHECK_DB) has no routed signal net" }
    puts [format "%-5s %-28s %s" note utilization \
        [format "%.1f%% of the core at the final database, not judged: 46 +- 3 holds at the floorplan and placement" $utilization]]

    set class_names {macros "scan flops" "other synthesized logic" taps "clock tree" "port buffers" "setup repair" "hold buffers" "ECO logic" "spare cells"}
    foreach class $class_names {
        dict set class_cells $class 0
        dict set class_area $class 0.0
    }
    set fillers 0
    set unclaimed {}
    set doubled {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} { incr fillers; continue }
        set classes [fill_classes $inst]
        if {[llength $classes] == 0} { lappend unclaimed [$inst getName]; continue }
        if {[llength $classes] > 1} { lappend doubled "[$inst getName] ([join $classes {, }])"; continue }
        set class [lindex $classes 0]
        dict incr class_cells $class
        dict set class_area $class [expr {[dict get $class_area $class] + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {$core_width * $core_height}]
    set classed 0
    set class_total 0.0
    foreach class $class_names {
        set class_um2 [dict get $class_area $class]
        incr classed [dict get $class_cells $class]
        set class_total [expr {$class_total + $class_um2}]
        set share [expr {100.0 * $class_um2 / $core_area}]
        puts [format "%-5s %-28s %6d cells %9.1f um2 %5.1f%%" fill $class [dict get $class_cells $class] $class_um2 $share]
        lappend shares [format "%s %.1f" $class $share]
    }
    puts [format "%-5s %-28s %6d cells %9.1f um2 %5.1f%%, %d fillers not counted" fill total $classed $class_total \
        [expr {100.0 * $class_total / $core_area}] $fillers]
    set strays [concat $unclaimed $doubled]
    judge fill-classes [expr {![llength $strays]}] \
        "$classed cells in [llength $class_names] classes, [llength $unclaimed] in none, [llength $doubled] in two or more[expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}]"
}

# aspect: the core and the die are 1.2 times as tall as they are wide
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$core_height / $core_width}]
set die_aspect [expr {$die_height / $die_width}]
judge aspect [expr {abs($aspect - 1.2) <= 0.02 && abs($die_aspect - 1.2) <= 0.02}] \
    [format "height over width %.3f (core), %.3f (die), target 1.2 +- 0.02" $aspect $die_aspect]

# outline: the die keeps the frozen width and height, given in um in scripts/frozen_outline.txt
set outline [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
set frozen_file [file join [file dirname [info script]] frozen_outline.txt]
if {[file exists $frozen_file]} {
    set file [open $frozen_file]
    lassign [regexp -all -inline {[0-9.]+} [read $file]] frozen_width frozen_height
    close $file
    if {$frozen_height eq ""} { error "floorplan check: $frozen_file gives no width and height" }
    judge outline [expr {[$die dx] == round($frozen_width * $dbu) && [$die dy] == round($frozen_height * $dbu)}] \
        [format "%s, frozen %.3f x %.3f um, %.1f um2" $outline $frozen_width $frozen_height [expr {$frozen_width * $frozen_height}]]
} else {
    set unfrozen 1
    puts [format "%-5s %-28s %s" skip outline "$outline, not compared: no frozen outline yet"]
}

# keep-outs: each macro has a halo of 2 um or more, and no row and no cell lies in it
set halo 2.0
set bare {}
set crowded {}
foreach macro $macros {
    set box [$macro getHalo]
    if {$box eq "NULL" || min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) < round($halo * $dbu)} {
        lappend bare [$macro getName]
    }
}
set keepouts [lmap macro $macros {
    set box [$macro getBBox]
    set margin [expr {round($halo * $dbu) - 1}]
    list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
proc overlaps {box keepouts} {
    lassign $box x0 y0 x1 y1
    foreach keepout $keepouts {
        lassign $keepout a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} { lappend crowded [$row getName] }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepouts]} { lappend crowded [$inst getName] }
}
judge keep-outs [expr {[llength $macros] == 16 && ![llength $bare] && ![llength $crowded]}] \
    "[llength $macros] macros, [llength $bare] without a 2 um halo, [llength $crowded] rows or cells inside one"

# macro columns: four columns of four abutted banks on the core's south edge; the west
# column of each pair is mirrored so that its pins, on the LEF's west edge, face the channel
set columns [dict create]
foreach macro $macros { dict lappend columns [lindex [$macro getLocation] 0] $macro }
set column_xs [lsort -integer [dict keys $columns]]
set wrong {}
foreach x $column_xs orient {MY R0 MY R0} {
    set stack [lsort -integer [lmap macro [dict get $columns $x] { lindex [$macro getLocation] 1 }]]
    set height [[[lindex [dict get $columns $x] 0] getMaster] getHeight]
    set expected [lmap row {0 1 2 3} { expr {[$core yMin] + $row * $height} }]
    if {$stack ne $expected} { lappend wrong "column at [um $x] is not four banks from the core edge" }
    foreach macro [dict get $columns $x] {
        if {[$macro getOrient] ne $orient} { lappend wrong "[$macro getName] is [$macro getOrient], not $orient" }
    }
}
judge macro-orientation [expr {[llength $column_xs] == 4 && ![llength $wrong]}] \
    "[llength $column_xs] columns, orientations MY R0 MY R0 from west: [expr {[llength $wrong] ? [lindex $wrong 0] : {as planned}}]"

# pins by edge, region and layer
set store_channel [list [expr {[lindex $column_xs 0] + [[[lindex $macros 0] getMaster] getWidth]}] [lindex $column_xs 1]]
set load_channel [list [expr {[lindex $column_xs 2] + [[[lindex $macros 0] getMaster] getWidth]}] [lindex $column_xs 3]]
set banks_top [expr {[$core yMin] + 4 * [[[lindex $macros 0] getMaster] getHeight]}]
proc edge_of {pin} {
    global die
    set box [$pin getBBox]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
set rules {
    {sc_*          left   {M4 M6}}
    {vi_*          top    {M5 M7}}
    {clk           top    {M5 M7}}
    {rst_n         top    {M5 M7}}
    {scan_*        top    {M5 M7}}
    {rf_wr_*       bottom {M5 M7}}
    {rf_rd_*       bottom {M5 M7}}
    {rf_rsp_*      bottom {M5 M7}}
    {l2_*          right  {M4 M6}}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach candidate $rules {
        if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
    }
    incr counted
    if {$rule eq ""} { lappend misplaced "$name has no rule"; continue }
    lassign $rule pattern edge layers
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set ok [expr {[edge_of $pin] eq $edge && $layer in $layers}]
        switch -glob -- $name {
            sc_*     { set ok [expr {$ok && $centre_y >= $banks_top}] }
            rf_wr_*  { set ok [expr {$ok && $centre_x >= [lindex $load_channel 0] && $centre_x <= [lindex $load_channel 1]}] }
            rf_rd_* - rf_rsp_* { set ok [expr {$ok && $centre_x >= [lindex $store_channel 0] && $centre_x <= [lindex $store_channel 1]}] }
        }
        if {!$ok} { lappend misplaced "$name on [edge_of $pin] $layer" }
    }
}
judge pin-sides [expr {$counted > 0 && ![llength $misplaced]}] \
    "$counted signal pins, [llength $misplaced] off their edge, region or layers[expr {[llength $misplaced] ? ", such as [lindex $misplaced 0]" : ""}]"

# scan chains: scan_in[i] through SI and QN to scan_out[i], every scan flop on one chain;
# port buffers may stand at either end, and after routing the links also carry hold
# buffers and now and then a pair of inverters from repair
proc through_buffers {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend nets {*}[through_buffers [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $nets
}
set lengths {}
set broken {}
set visited [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {1} {
        set next ""
        foreach branch [through_buffers $net] {
            foreach iterm [$branch getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            }
        }
        if {$next eq "" || [dict exists $visited $next]} break
        dict set visited $next 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set ends {}
    foreach branch [through_buffers $net] { lappend ends {*}[lmap bterm [$branch getBTerms] { $bterm getName }] }
    if {"scan_out\[$chain\]" ni $ends} { lappend broken $chain }
    lappend lengths $length
}
set flops [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] SDFH*]]
set unchained [expr {$flops - [dict size $visited]}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set allowed [expr {max(3, int(0.02 * [tcl::mathfunc::max {*}$lengths]))}]
judge scan-chains [expr {![llength $broken] && !$unchained && $spread <= $allowed}] \
    "16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops (at most $allowed apart), [llength $broken] not ending at their scan_out, $unchained flops unchained"

set unenabled 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop [dict keys $visited] {
    set net [[$flop findITerm SE] getNet]
    set inversions 0
    # the enable may come through the buffer and inverter tree that repair builds
    while {[$net getName] ne [$scan_enable getName]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [[[$driver getInst] getMaster] getName]
        if {[string match INV* $cell]} { incr inversions } elseif {![string match BUF* $cell]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {[$net getName] ne [$scan_enable getName] || $inversions % 2} { incr unenabled }
}
judge scan-enable [expr {!$unenabled}] "$unenabled scan flops whose SE is not on scan_en"

# routing layers: the flow routes signals on M1 to M7, no signal pin lies above M7, and
# once routed no signal wire or via reaches above it
set settings [lmap file [glob flow/*.tcl] { set f [open $file]; set text [read $f]; close $f; set text }]
set ranges [regexp -all -inline {set_routing_layers\s+-signal\s+(\S+)-(\S+)} [join $settings \n]]
set wide {}
foreach {all low high} $ranges { if {$high ni {M1 M2 M3 M4 M5 M6 M7}} { lappend wide $all } }
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] { if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins } }
    }
}
set routed 0
set high_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr routed
    set walk [odb::dbWireShapeItr]
    $walk begin [$net getWire]
    while {[$walk next $shape]} {
        if {![$shape isVia]} {
            set layer [$shape getTechLayer]
        } elseif {[$shape getTechVia] ne "NULL"} {
            set layer [[$shape getTechVia] getTopLayer]
        } else {
            set layer [[$shape getVia] getTopLayer]
        }
        if {[$layer getRoutingLevel] > 7} { incr high_shapes }
    }
}
judge routing-layers [expr {[llength $ranges] && ![llength $wide] && !$high_pins && !$high_shapes}] \
    "[expr {[llength $ranges] / 3}] signal layer settings, [llength $wide] above M7, $high_pins signal pins above M7, $routed routed nets with $high_shapes shapes above M7"

set open [expr {[info exists unfrozen] ? ", outline not compared (not frozen)" : ""}]
if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failed$open: [join $failures {; }]"
    exit 1
}
set fill_note [expr {$final ? " at the final database, not judged ([join $shares {, }])" : ""}]
puts [format "floorplan check: all passed$open; utilization %.1f%%%s, %s, chains of %d to %d flops" \
    $utilization $fill_note $outline [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
