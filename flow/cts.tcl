# Clock tree, timing repair and detailed placement.
source flow/common.tcl
load_stage 6_detail_place {SS TT FF}
set block [ord::get_db_block]

# Bank leaves. Both clock pins of a bank load 50 fF, which would slow a shared leaf past the
# clock slew limit, so each bank's pins move off the clock net to a leaf buffer of their own
# in the channel beside them. The tree builder then balances these buffers as gates, against
# the register leaves, and no port register hangs on them. Where each pin already has a clock
# gate of its own (vlsu_lp), the gates stand beside their pins and each drives a leaf buffer
# for its one pin, so that the gate sees a small load and the leaf can be sized as in the base.
set clock_net [[$block findBTerm clk] getNet]

# a net or cell name from a bank's instance name and a suffix
proc bank_clock_name {bank suffix} {
    return [string map {. _ [ _ ] _ \\ {}} [$bank getName]]_$suffix
}

set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach bank [$block getInsts] {
    if {[[$bank getMaster] getName] ne $macro_master} continue
    set read [$bank findITerm rclk]
    set write [$bank findITerm wclk]
    set side [expr {[$bank getOrient] eq "MY" ? 1 : -1}]
    set gated 0
    foreach pin [list $read $write] {
        set gated_net [$pin getNet]
        set driver [$gated_net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set gate [$driver getInst]
        lassign [$pin getAvgXY] found x y
        $gate setLocation [expr {$x + $side * round(3.5 * $dbu)}] $y
        $gate setPlacementStatus PLACED
        set pin_name [[$pin getMTerm] getName]
        set name [bank_clock_name $bank ${pin_name}_clock]
        set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation [expr {$x + $side * round(2.0 * $dbu)}] $y
        $buffer setPlacementStatus PLACED
        incr gated
    }
    if {$gated} continue
    lassign [$read getAvgXY] found x y
    set name [bank_clock_name $bank clock]
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    $read disconnect
    $write disconnect
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $read connect $net
    $write connect $net
    $buffer setLocation [expr {$x + $side * round(2.5 * $dbu)}] $y
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Input port registers, for the hold census below
set port_registers [port_registers]

# Register tree. The platform prices clock wires at 51 ohm/um, but the trunks run on M5,
# which has 19. The router's own tree options (skew bound, no copies) come from the make include.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    {*}[expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : {}}]
detailed_placement

# Port budgets follow the tree: the constraints are read again with the tree built, so that
# every port delay counts from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Bank leaves to the register mean. The tree builder lands the bank pins up to 20 ps early,
# and it may give each pin a buffer of its own below the bank's leaf. So each buffer that
# drives bank clock pins takes the size whose late arrival at SS comes nearest the
# registers' mean, within a slew that keeps the pins under the limit at TT, and one still
# more than 8 ps early gets a BUFx2 in front of it, at most two. These buffers are kept out
# of the later repairs.
#
# A gated pin (vlsu_lp) must also stay after the earliest register at FF. Its gate and leaf
# speed up more at the fast corner than the register leaves do, and pins sized to the mean at
# SS came out up to 0.8 ps ahead of the earliest register at FF, where no LVT size kept them
# behind it. So a gated pin takes the leaf, of either LVT or the slower RVT, nearest the mean
# at SS among those whose early arrival stays 3 ps after the registers' earliest, where one
# does.
proc late_arrival {iterm} { get_property [sta::db_to_sta_pin $iterm] arrival_max_rise }
proc early_arrival {iterm} { get_property [sta::db_to_sta_pin $iterm] arrival_min_rise }
proc late_slew {iterm} { expr {1e12 * [[sta::db_to_sta_pin $iterm] slew rise max]} }
# whether a leaf takes its clock from a clock gate, through the tree's buffers
proc fed_by_gate {leaf} {
    while {[string match BUF* [[$leaf getMaster] getName]]} {
        set driver [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set leaf [$driver getInst]
    }
    return [string match ICG* [[$leaf getMaster] getName]]
}
proc size_leaf {leaf pin mean {floor ""}} {
    set best ""
    set safe ""
    set sizes {BUFx3 BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
    if {[string match ICG* [[$leaf getMaster] getName]]} { set sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} }
    set flavours [expr {$floor eq "" ? {L} : {L R}}]
    set cell [sta::db_to_sta_inst $leaf]
    foreach flavour $flavours {
        foreach size $sizes {
            replace_cell $cell ${size}_ASAP7_75t_$flavour
            set gap [expr {abs([late_arrival $pin] - $mean)}]
            set slew_met [expr {[late_slew $pin] < 60.0}]
            if {$flavour eq "L" && $slew_met && ($best eq "" || $gap < [lindex $best 1])} { set best [list ${size}_ASAP7_75t_L $gap] }
            if {$floor ne "" && $slew_met && [early_arrival $pin] >= $floor && ($safe eq "" || $gap < [lindex $safe 1])} {
                set safe [list ${size}_ASAP7_75t_$flavour $gap]
            }
        }
    }
    if {$safe ne ""} { set best $safe }
    replace_cell $cell [lindex $best 0]
    return [regsub {_ASAP7_75t_L$} [lindex $best 0] {}]
}

set arrivals {}
set early_arrivals {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend arrivals [late_arrival [$inst findITerm CLK]]
        lappend early_arrivals [early_arrival [$inst findITerm CLK]]
    }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set early_floor [expr {[tcl::mathfunc::min {*}$early_arrivals] + 3.0}]
set bank_leaves [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        if {![dict exists $bank_leaves [$leaf getName]]} { dict set bank_leaves [$leaf getName] [list $leaf $iterm] }
    }
}
dict for {name entry} $bank_leaves {
    lassign $entry leaf pin
    set floor ""
    if {[fed_by_gate $leaf]} { set floor $early_floor }
    set size [size_leaf $leaf $pin $mean $floor]
    set input [expr {[string match ICG* $size] ? "CLK" : "A"}]
    for {set delays 0} {$delays < 2 && $mean - [late_arrival $pin] > 8.0} {incr delays} {
        set delay_name ${name}_delay
        if {$input eq "CLK"} {
            set bank [$pin getInst]
            set pin_name [[$pin getMTerm] getName]
            set delay_name [bank_clock_name $bank ${pin_name}_${delays}_clock_delay]
        }
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::db_to_sta_pin [$leaf findITerm $input]] \
            -buffer_name $delay_name -net_name $delay_name
        set_dont_touch [sta::db_to_sta_inst [[[[$leaf findITerm $input] getNet] getFirstOutput] getInst]]
        set size [size_leaf $leaf $pin $mean $floor]
    }

    # A gated pin that is still more than 8 ps late takes its gate's clock from the tree one
    # level up, which is about 40 ps earlier, and its leaf is sized again.
    set raised 0
    set gate [[[$leaf findITerm $input] getNet] getFirstOutput]
    if {[late_arrival $pin] - $mean > 8.0 && $gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
        set gate_clock [[$gate getInst] findITerm CLK]
        set upper [[[$gate_clock getNet] getFirstOutput] getInst]
        if {[string match BUF* [[$upper getMaster] getName]]} {
            set upper_net [[$upper findITerm A] getNet]
            $gate_clock disconnect
            $gate_clock connect $upper_net
            set size [size_leaf $leaf $pin $mean $floor]
            set raised 1
        }
    }
    set_dont_touch [sta::db_to_sta_inst $leaf]
    puts [format "cts: %s on %s after %d delay buffers%s, %.1f ps from the register mean at SS" \
        [[$pin getInst] getName]/[[$pin getMTerm] getName] $size $delays [expr {$raised ? " with its gate raised" : ""}] \
        [expr {[late_arrival $pin] - $mean}]]
}
detailed_placement

# Setup at SS, then hold at every corner with RVT delay cells. Most ends that miss hold are
# input port registers, whose minimum input delay counts from the early arrival of the mean
# register while they capture on their own late one, and bank inputs, by 10 to 50 ps at FF.
# These get the two largest delay cells first, which give the most delay per area (34 ps
# for 0.10 um2 at FF, against 12 ps for 0.06), and what is left the smallest that do. Ends
# that meet hold get no padding: with a 5 ps margin kept at every end, the repair padded
# 1,700 scan links that met hold narrowly, and the routed stages repair what routing takes.
repair_timing -setup -skip_pin_swap
unset_dont_use [get_lib_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
hold_census "before repair" 2 $port_registers
repair_timing -hold -hold_margin -8
unset_dont_use [get_lib_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 2 -hold_missed_only
hold_census "after repair" 2 $port_registers

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
save_stage 7_cts
