# Last repairs on the routed layout, with extracted parasitics, and the touched nets routed again.
source flow/common.tcl
set ::clock_tree_built 1
load_stage 10_detail_route {SS TT FF}
set block [ord::get_db_block]
set reports $pnr_dir/reports
unset_dont_use [get_lib_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# Parasitics, and the worst hold that the rounds stop on. This session's own extraction reads
# about 9% more capacitance than OpenROAD's on the same layout, and its timer takes a shielded
# load where a bank's last clock buffer stands at the pin, so hold at the banks read 1.3 to
# 3.0 ps better here than at sign-off. A level that sets EXTRACTION=openroad (vlsu_lp) takes
# its parasitics, and its hold figure at FF, from an OpenROAD session (flow/eco_extract.tcl).
# The released levels keep the extraction that they were built with.
proc extract {} {
    global platform pnr_dir
    if {[info exists ::env(EXTRACTION)] && $::env(EXTRACTION) eq "openroad"} {
        write_def $pnr_dir/11_eco_extract.def
        file delete $pnr_dir/11_eco_hold.txt
        exec openroad -no_splash -no_init -exit flow/eco_extract.tcl > $pnr_dir/11_eco_extract.log 2>@1
        read_spef $pnr_dir/11_eco.spef
        set file [open $pnr_dir/11_eco_hold.txt]
        set hold [string trim [read $file]]
        close $file
        return $hold
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $pnr_dir/11_eco.spef
    read_spef $pnr_dir/11_eco.spef
    return [sta::worst_slack -min]
}

# pins and places of each signal net, to find the nets that the repairs touch
proc net_pins {} {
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

# the nets of the pins that a limit report lists
proc listed_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
        # The database keeps the escapes of the netlist's bus brackets in instance names.
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm [file tail $name]] getNet]
        if {$net ne "NULL"} { dict set nets [$net getName] $net }
    }
    close $file
    return $nets
}

# A delay cell in front of each end that OpenROAD's timing at FF reads under the pad
# (flow/eco_extract.tcl lists them), named as the repair names its hold buffers.
proc pad_listed_ends {pad} {
    global pnr_dir
    set block [ord::get_db_block]
    set number 0
    foreach inst [$block getInsts] {
        if {[regexp {^hold(\d+)$} [$inst getName] -> n] && $n >= $number} { set number [expr {$n + 1}] }
    }
    set file [open $pnr_dir/11_eco_hold_ends.txt]
    set padded 0
    foreach line [split [read $file] \n] {
        if {[llength $line] != 3} continue
        lassign $line name pin slack
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
        set cell [expr {$pad - $slack > 10.0 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
        insert_buffer -buffer_cell $cell -load_pins [sta::db_to_sta_pin [$inst findITerm $pin]] \
            -buffer_name hold$number -net_name hold${number}_net
        incr number
        incr padded
    }
    close $file
    puts "eco: $padded ends under the pad at FF in OpenROAD's timing get a delay cell"
}

# Rounds of repair on a fresh extraction, until nothing misses or three rounds are done;
# a fourth extraction only reports.
# Hold pad of the last repair in ps: 3 in the base, and more for a grade that sets HOLD_PAD
set hold_pad [expr {[info exists ::env(HOLD_PAD)] ? $::env(HOLD_PAD) : 3}]

for {set round 1} {$round <= 4} {incr round} {
    set hold [extract]
    report_check_types -max_slew -max_capacitance -violators > $reports/11_eco_round$round.rpt
    set slow [listed_nets $reports/11_eco_round$round.rpt]
    set setup [sta::worst_slack -max]
    puts [format "eco: round %d, %d nets over a limit, worst setup %.1f ps, worst hold %.1f ps" $round [dict size $slow] $setup $hold]
    if {(![dict size $slow] && $setup >= 0 && $hold >= $hold_pad - 1.0) || $round == 4} break

    # Slew and load first, then hold, then setup. Extracted slews run above those of the
    # global routes, hence the wider slew margin here. The timer holds scan_en constant in
    # this mode, so repair would leave its buffer tree alone, while sign-off holds its slews
    # to the limit too; the case is lifted for the repair.
    set before [net_pins]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin 20 -cap_margin 10
    set_case_analysis 0 [get_ports scan_en]
    # Hold pads only the ends under the pad. Sign-off read one port register 1.7 ps worse than
    # this extraction, and a margin kept at every end took 3,000 buffers here for 138 ends.
    # With EXTRACTION=openroad, each end that OpenROAD reads under the pad first gets a delay
    # cell of its own, since this session's timer can read the same end several ps better
    # (run record 026).
    if {[info exists ::env(EXTRACTION)] && $::env(EXTRACTION) eq "openroad"} { pad_listed_ends $hold_pad }
    repair_timing -hold -hold_margin $hold_pad -hold_missed_only
    repair_timing -setup -skip_pin_swap
    detailed_placement

    # The router keeps the wires that stand, so the wires of every net whose pins changed or
    # moved are removed first. So are those of the nets over a limit, which are most often on
    # a long detour around the east load column (386 um of wire for a 21 um span).
    set again 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr again }
    }
    dict for {name net} [listed_nets $reports/11_eco_round$round.rpt] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr again }
    }
    puts "eco: round $round routes $again nets again"
    global_route -end_incremental

    detailed_route -output_drc $reports/11_eco_drc.rpt -verbose 1
    set left [detailed_route_num_drvs]
    for {set call 2} {$left > 0 && $call <= 4} {incr call} {
        detailed_route -output_drc $reports/11_eco_drc.rpt -verbose 1
        set gained [expr {$left - [detailed_route_num_drvs]}]
        set left [detailed_route_num_drvs]
        puts "eco: route call $call leaves $left markers"
        if {$gained <= 0} break
    }
    global_connect
}
save_stage 11_eco
