# ECO one on the routed base: the 16-byte chunk of each extent end in every table entry, the
# check's chunk at C0 and beside each entry group at C1, and the chunk test at the C2 compare.
# The test takes an entry's group mask bit away where the access lies in an end line but
# outside the extent's chunks, so the compare and reduction of the base stay as they are.
source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set out_dir build/eco1/pnr
file mkdir $out_dir/reports
read_views {SS TT FF}
read_db build/pnr/12_final.odb
read_sdc constraints/vlsu_func.sdc
set_cell_rules
set_wire_values
set_layers
set block [ord::get_db_block]

remove_fillers
set snapshot [eco_snapshot]
set before [eco_net_pins]
global_route -start_incremental

eco_trace_chains

# New flops, each on the clock net of a flop of its own group and in the nearest chain
# with room
set flops {}
for {set bit 0} {$bit < 2} {incr bit} {
    lappend flops [eco_flop "u_order.c0_chunk\[$bit\]\$_DFF_P_" "u_order.c0_line\[$bit\]\$_DFF_P_"]
}
for {set group 0} {$group < 4} {incr group} {
    for {set bit 0} {$bit < 2} {incr bit} {
        lappend flops [eco_flop "u_order.g_group\[$group\].chunk\[$bit\]\$_DFF_P_" "u_order.g_group\[$group\].line\[$bit\]\$_DFF_P_"]
    }
}
for {set entry 0} {$entry < 16} {incr entry} {
    foreach end {first last} {
        for {set bit 0} {$bit < 2} {incr bit} {
            lappend flops [eco_flop "u_order.g_entry\[$entry\].${end}_chunk_q\[$bit\]\$_DFF_P_" "u_order.g_entry\[$entry\].${end}_q\[$bit\]\$_DFF_P_"]
        }
    }
}

# Connections of the added logic. The extent's second stage is one packed register: the
# command from bit 100 up (base from 171, nf from 107, eew from 110), negative at 98, the near
# end's carry at 97, the far end's sum row from 48 and its carry row from 0 (carry bit k at
# k - 1). Sum bit 0 never carries and was left out by synthesis.
set connect [dict create]
proc qn {name} { eco_pin_net $name QN }
for {set bit 1} {$bit <= 48} {incr bit} {
    dict set connect "far_sum_n\[$bit\]" [qn "u_extent.stage\[[expr {48 + $bit}]\]\$_DFF_P_"]
    dict set connect "far_carry_n\[$bit\]" [qn "u_extent.stage\[[expr {$bit - 1}]\]\$_DFF_P_"]
}
dict set connect near_carry_n [qn "u_extent.stage\[97\]\$_DFF_P_"]
dict set connect negative_n [qn "u_extent.stage\[98\]\$_DFF_P_"]
for {set bit 0} {$bit < 40} {incr bit} {
    dict set connect "base_n\[$bit\]" [qn "u_extent.stage\[[expr {171 + $bit}]\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set connect "nf_n\[$bit\]" [qn "u_extent.stage\[[expr {107 + $bit}]\]\$_DFF_P_"]
}
for {set bit 0} {$bit < 2} {incr bit} {
    dict set connect "eew_n\[$bit\]" [qn "u_extent.stage\[[expr {110 + $bit}]\]\$_DFF_P_"]
}

# Table entries take the chunks at the same write as the lines
foreach end {first last} {
    for {set bit 0} {$bit < 2} {incr bit} {
        set net [odb::dbNet_create $block eco1_${end}_chunk_$bit]
        dict set connect "${end}_chunk\[$bit\]" $net
        for {set entry 0} {$entry < 16} {incr entry} {
            [[eco_inst "u_order.g_entry\[$entry\].${end}_chunk_q\[$bit\]\$_DFF_P_"] findITerm D] connect $net
        }
    }
}

# C0 registers the access's chunk from the pins, through an input buffer as at every other
# pin, and each group copies it at C1
set input_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set bit 0} {$bit < 2} {incr bit} {
    set port [$block findBTerm "sc_chk_addr\[[expr {4 + $bit}]\]"]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "sc_chk_addr\[[expr {4 + $bit}]\]"]
        $port connect $port_net
    }
    set buffer [odb::dbInst_create $block $input_master eco1_input_sc_chk_addr_[expr {4 + $bit}]]
    set buffered [odb::dbNet_create $block eco1_sc_chk_addr_[expr {4 + $bit}]]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    lassign [$port getFirstPinLocation] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend flops $buffer
    [[eco_inst "u_order.c0_chunk\[$bit\]\$_DFF_P_"] findITerm D] connect $buffered
    dict set connect "c0_chunk_n\[$bit\]" [qn "u_order.c0_chunk\[$bit\]\$_DFF_P_"]
    set net [odb::dbNet_create $block eco1_c0_chunk_$bit]
    dict set connect "c0_chunk\[$bit\]" $net
    for {set group 0} {$group < 4} {incr group} {
        [[eco_inst "u_order.g_group\[$group\].chunk\[$bit\]\$_DFF_P_"] findITerm D] connect $net
    }
}

# C2: the group copies of the line and chunk, the entries' ends, and the group mask bits.
# Every load of a mask bit's output but the scan chain moves to the masked net.
for {set group 0} {$group < 4} {incr group} {
    for {set bit 0} {$bit < 34} {incr bit} {
        dict set connect "line_n\[[expr {34 * $group + $bit}]\]" [qn "u_order.g_group\[$group\].line\[$bit\]\$_DFF_P_"]
    }
    for {set bit 0} {$bit < 2} {incr bit} {
        dict set connect "chunk_n\[[expr {2 * $group + $bit}]\]" [qn "u_order.g_group\[$group\].chunk\[$bit\]\$_DFF_P_"]
    }
}
set masked 0
for {set entry 0} {$entry < 16} {incr entry} {
    for {set bit 0} {$bit < 34} {incr bit} {
        dict set connect "first_n\[[expr {34 * $entry + $bit}]\]" [qn "u_order.g_entry\[$entry\].first_q\[$bit\]\$_DFF_P_"]
        dict set connect "last_n\[[expr {34 * $entry + $bit}]\]" [qn "u_order.g_entry\[$entry\].last_q\[$bit\]\$_DFF_P_"]
    }
    for {set bit 0} {$bit < 2} {incr bit} {
        dict set connect "first_chunk_n\[[expr {2 * $entry + $bit}]\]" [qn "u_order.g_entry\[$entry\].first_chunk_q\[$bit\]\$_DFF_P_"]
        dict set connect "last_chunk_n\[[expr {2 * $entry + $bit}]\]" [qn "u_order.g_entry\[$entry\].last_chunk_q\[$bit\]\$_DFF_P_"]
    }
    set group [expr {$entry / 4}]
    set mask_net [qn "u_order.g_group\[$group\].group_mask\[[expr {$entry % 4}]\]\$_DFF_P_"]
    set chunk_net [odb::dbNet_create $block eco1_group_mask_chunk_$entry]
    foreach iterm [$mask_net getITerms] {
        if {[$iterm isOutputSignal] || [eco_scan_load $iterm]} continue
        $iterm disconnect
        $iterm connect $chunk_net
        incr masked
    }
    dict set connect "group_mask_n\[$entry\]" $mask_net
    dict set connect "group_mask_chunk_n\[$entry\]" $chunk_net
}
puts "eco1: [llength $flops] flops, $masked mask loads moved behind the chunk test"

set lengths [lmap chain $::eco_chains { llength $chain }]
puts "eco1: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops with the new ones"

set added [eco_add_logic build/eco1/eco1_logic.v eco1_ $connect]
puts "eco1: [llength $added] cells of added logic"

# The logic goes beside what it joins and the flops stay on their clock siblings, then all
# take legal places with every other cell held, and the changed nets are routed
eco_place $added
eco_legalize $snapshot
eco_count "after the change" $snapshot
puts "eco1: [eco_unroute $before] nets to route again"
global_route -end_incremental
global_connect
write_db $out_dir/eco_change.odb
