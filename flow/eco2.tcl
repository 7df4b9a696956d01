# ECO two on the routed ECO one database: configuration bit 8, kept for the last 64 sequence
# numbers as ops and packets leave the extent stage, read for the access at C1, and a stall
# term for scalar stores behind older vector loads in flight, ORed into the verdict register.
source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set out_dir build/eco2/pnr
file mkdir $out_dir/reports
read_views {SS TT FF}
read_db build/eco1/pnr/final.odb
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

# New flops. The history and the current value sit with the ordering unit, which reads them
# at C1. They take the ungated clock leaves nearest the check's C0 registers, each up to a
# load its buffer drives sharply (14 flops on a BUFx4, 20 on a BUFx8, 26 on a larger one): a
# first layout put 16 more on each of the four leaves of the C0 address registers, which
# reached 142 ps of clock slew at SS. The C1 register sits with C1's pointer test.
lassign [[eco_inst "u_order.c0_vseq\[0\]\$_DFF_P_"] getLocation] anchor_x anchor_y
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![string match clknet_leaf_*_clk [$net getName]] || [dict exists $leaves [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    set size [[$driver getMaster] getName]
    set limit [expr {[string match BUFx4* $size] ? 14 : ([string match BUFx8* $size] ? 20 : 26)}]
    lassign [$driver getLocation] x y
    set sibling [string map {\\[ [ \\] ]} [$inst getName]]
    dict set leaves [$net getName] [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] \
        [expr {$limit - [llength [$net getITerms]] + 1}] $sibling]
}
set places {}
set used 0
foreach leaf [lsort -integer -index 0 [dict values $leaves]] {
    lassign $leaf distance room sibling
    if {$room <= 0 || [llength $places] >= 65} continue
    incr used
    for {set count 0} {$count < $room && [llength $places] < 65} {incr count} { lappend places $sibling }
}
if {[llength $places] < 65} { error "eco2: the ungated leaves have room for [llength $places] flops, not 65" }
puts "eco2: bit 8's flops on the $used ungated leaves nearest the check"

set flops {}
lappend flops [eco_flop "u_extent.store_wait\$_DFFE_PP_" [lindex $places 0]]
for {set index 0} {$index < 64} {incr index} {
    lappend flops [eco_flop "u_extent.store_wait_at\[$index\]\$_DFFE_PP_" [lindex $places [expr {$index + 1}]]]
}
lappend flops [eco_flop "u_order.c1_store_wait\$_DFF_P_" "u_order.c1_ahead\$_DFF_P_"]

# Connections of the added logic. The extent's second stage is one packed register with the
# command from bit 100 up: kind at 219, sequence number from 211, payload bit 8 at 179. The
# handoff clock gate's enable is the stage's move.
proc qn {name} { eco_pin_net $name QN }
set connect [dict create]
dict set connect reset_n [qn "reset\$_DFF_P_"]
dict set connect stage_moves [eco_pin_net "u_extent.u_gate_handoff.u_cell" ENA]
for {set bit 0} {$bit < 2} {incr bit} {
    dict set connect "kind_n\[$bit\]" [qn "u_extent.stage\[[expr {219 + $bit}]\]\$_DFF_P_"]
}
dict set connect base8_n [qn "u_extent.stage\[179\]\$_DFF_P_"]
for {set bit 0} {$bit < 7} {incr bit} {
    dict set connect "seq_n\[$bit\]" [qn "u_extent.stage\[[expr {211 + $bit}]\]\$_DFF_P_"]
}

proc new_d {name} {
    set net [odb::dbNet_create [ord::get_db_block] [eco_name $name]_D]
    [[eco_inst $name] findITerm D] connect $net
    return $net
}
dict set connect store_wait_n [qn "u_extent.store_wait\$_DFFE_PP_"]
dict set connect store_wait_d [new_d "u_extent.store_wait\$_DFFE_PP_"]
for {set index 0} {$index < 64} {incr index} {
    dict set connect "store_wait_at_n\[$index\]" [qn "u_extent.store_wait_at\[$index\]\$_DFFE_PP_"]
    dict set connect "store_wait_at_d\[$index\]" [new_d "u_extent.store_wait_at\[$index\]\$_DFFE_PP_"]
}

dict set connect c0_store_n [qn "u_order.c0_store\$_DFF_P_"]
for {set bit 0} {$bit < 6} {incr bit} {
    dict set connect "c0_vseq_n\[$bit\]" [qn "u_order.c0_vseq\[$bit\]\$_DFF_P_"]
}
dict set connect c1_store_wait_d [new_d "u_order.c1_store_wait\$_DFF_P_"]

# C2: the group mask bits before ECO one's chunk test, and the verdict register's data input
# behind the new term
dict set connect c1_valid_n [qn "u_order.c1_valid\$_SDFF_PP0_"]
dict set connect c1_store_wait_n [qn "u_order.c1_store_wait\$_DFF_P_"]
for {set entry 0} {$entry < 16} {incr entry} {
    dict set connect "inflight_n\[$entry\]" [qn "u_order.inflight\[$entry\]\$_DFF_P_"]
    dict set connect "group_mask_n\[$entry\]" [qn "u_order.g_group\[[expr {$entry / 4}]\].group_mask\[[expr {$entry % 4}]\]\$_DFF_P_"]
    dict set connect "store_n\[$entry\]" [qn "u_order.g_entry\[$entry\].store_q\$_DFF_P_"]
}
set verdict_d [[eco_inst "u_order.verdict_stall\$_SDFF_PP0_"] findITerm D]
dict set connect verdict_stall_d_base [$verdict_d getNet]
$verdict_d disconnect
set net [odb::dbNet_create $block eco2_verdict_stall_d]
$verdict_d connect $net
dict set connect verdict_stall_d $net

set lengths [lmap chain $::eco_chains { llength $chain }]
puts "eco2: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops with the new ones"

set added [eco_add_logic build/eco2/eco2_logic.v eco2_ $connect]
puts "eco2: [llength $flops] flops, [llength $added] cells of added logic"

# The logic goes beside what it joins and the flops stay on their clock siblings, then all
# take legal places with every other cell held, and the changed nets are routed
eco_place $added
eco_legalize $snapshot
eco_count "after the change" $snapshot
puts "eco2: [eco_unroute $before] nets to route again"
global_route -end_incremental
global_connect
write_db $out_dir/eco_change.odb
