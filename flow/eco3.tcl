# ECO three in metal only on the low-power revision's routed database: configuration bit 9 on
# its spare cells. No cell is added, removed, moved or resized, and only wires and vias change.
source flow/common.tcl
source flow/eco_common.tcl
set ::clock_tree_built 1
set out_dir build/vlsu_lp_eco3/pnr
set reports $out_dir/reports
file mkdir $reports
read_views {SS TT FF}
read_db build/vlsu_lp/pnr/12_final.odb
read_sdc constraints/vlsu_func.sdc
set_cell_rules
set_wire_values
set_layers
set block [ord::get_db_block]

set snapshot [eco_snapshot]
set before [eco_net_pins]
global_route -start_incremental

# free spares by cell, and the RTL's registers that spare flops take
set held {}
set registers {}
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare\d+_} [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
    dict lappend spares [[$inst getMaster] getName] $inst
}

# The free spare of a cell nearest a place. Its input pins leave the tie net, its output gets
# a net of the given name, and the spare is taken off the free list.
proc take_spare {cell x y output} {
    global spares block
    set best ""
    foreach inst [dict get $spares $cell] {
        lassign [$inst getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { error "eco3: no free spare $cell" }
    set inst [lindex $best 1]
    dict set spares $cell [lsearch -all -inline -not -exact [dict get $spares $cell] $inst]

    # Spares and their tie nets are kept from repair, which also bars these edits, so the
    # marks come off while the spare is wired and go back on at the end.
    if {![string match SDFH* $cell]} {
        lappend ::held $inst
        $inst setDoNotTouch 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set tie [$iterm getNet]
        if {$tie ni $::held} { lappend ::held $tie }
        $tie setDoNotTouch 0
        $iterm disconnect
    }
    if {[string match SDFH* $cell]} {
        set net [[$inst findITerm QN] getNet]
        lappend ::registers [list $output [$inst getName]]
    } else {
        set net [odb::dbNet_create $block $output]
        [$inst findITerm Y] connect $net
    }
    puts [format "eco3: %s on %s, %.1f um from its anchor" $output [$inst getName] [expr {[lindex $best 0] / 1000.0}]]
    return [list $inst $net]
}

proc place_of {name} { [eco_inst $name] getLocation }
proc wire {inst pins} {
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
}

# Where the change joins the netlist. The clock gates' enables are the registers' load
# enables: the line generator's buffer (buffer_take), its request walker (w1_enable) and the
# limit ((w1_done & w1.packet) | reset). Flops give their inverted outputs.
set buffer_gate u_line_gen.u_gate_buffer.u_cell
set walker_gate u_line_gen.u_gate_w1.u_cell
set limit_gate u_line_gen.u_gate_limit.u_cell
set merging_flop "u_mirror.merging\$_DFFE_PP_"
set take [eco_pin_net $buffer_gate ENA]
set walker_enable [eco_pin_net $walker_gate ENA]
set limit_enable [eco_pin_net $limit_gate ENA]
set base9_n [eco_pin_net "u_extent.op_cmd\[80\]\$_DFF_P_" QN]
set buffer_valid_n [eco_pin_net "u_line_gen.buffer_valid\$_DFFE_PP_" QN]
set merging_n [eco_pin_net $merging_flop QN]
set merging_next [eco_pin_net $merging_flop D]

# The reset register drives its copies through buffers. The line generator takes the copy
# whose driver stands nearest its limit gate.
proc nearest_copy {net x y} {
    set best [list 1e12 $net]
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < [lindex $best 0]} { set best [list $distance $net] }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return [lindex $best 1]
}
lassign [place_of $limit_gate] limit_x limit_y
set reset_n [nearest_copy [eco_pin_net "reset\$_DFF_P_" QN] $limit_x $limit_y]

# buffered_forwarding_off: D = take ? base[9] : itself
lassign [place_of $buffer_gate] x y
lassign [take_spare SDFHx1_ASAP7_75t_L $x $y u_line_gen.buffered_forwarding_off] buffered_flop buffered_n
lassign [take_spare INVx1_ASAP7_75t_L $x $y eco3_take_n] gate take_n
wire $gate [list A $take]
lassign [take_spare AOI22x1_ASAP7_75t_L $x $y eco3_buffered_next] gate buffered_next
wire $gate [list A1 $take A2 $base9_n B1 $take_n B2 $buffered_n]
wire $buffered_flop [list D $buffered_next]

# w1_forwarding_off: D = w1_enable ? (buffer_valid ? buffered : base[9]) : itself
lassign [place_of $walker_gate] x y
lassign [take_spare SDFHx1_ASAP7_75t_L $x $y u_line_gen.w1_forwarding_off] walker_flop walker_n
lassign [take_spare INVx1_ASAP7_75t_L $x $y eco3_buffer_valid] gate buffer_valid
wire $gate [list A $buffer_valid_n]
lassign [take_spare AOI22x1_ASAP7_75t_L $x $y eco3_start] gate start
wire $gate [list A1 $buffer_valid A2 $buffered_n B1 $buffer_valid_n B2 $base9_n]
lassign [take_spare INVx1_ASAP7_75t_L $x $y eco3_start_n] gate start_n
wire $gate [list A $start]
lassign [take_spare INVx1_ASAP7_75t_L $x $y eco3_walker_enable_n] gate walker_enable_n
wire $gate [list A $walker_enable]
lassign [take_spare AOI22x1_ASAP7_75t_L $x $y eco3_walker_next] gate walker_next
wire $gate [list A1 $walker_enable A2 $start_n B1 $walker_enable_n B2 $walker_n]
wire $walker_flop [list D $walker_next]

# forwarding_off: D = limit enable ? (~reset & w1 copy) : itself
lassign [take_spare SDFHx1_ASAP7_75t_L $limit_x $limit_y u_line_gen.forwarding_off] forwarding_flop forwarding_n
lassign [take_spare INVx1_ASAP7_75t_L $limit_x $limit_y eco3_walker] gate walker
wire $gate [list A $walker_n]
lassign [take_spare NAND2x1_ASAP7_75t_L $limit_x $limit_y eco3_kept_n] gate kept_n
wire $gate [list A $reset_n B $walker]
lassign [take_spare INVx1_ASAP7_75t_L $limit_x $limit_y eco3_limit_enable_n] gate limit_enable_n
wire $gate [list A $limit_enable]
lassign [take_spare AOI22x1_ASAP7_75t_L $limit_x $limit_y eco3_forwarding_next] gate forwarding_next
wire $gate [list A1 $limit_enable A2 $kept_n B1 $limit_enable_n B2 $forwarding_n]
wire $forwarding_flop [list D $forwarding_next]

# mirror: merging's next state, and with it no merge starts while forwarding is off. It is
# ANDed with (~forwarding_off | merging), which leaves a merge in progress alone.
lassign [place_of $merging_flop] x y
lassign [take_spare INVx1_ASAP7_75t_L $x $y eco3_merging] gate merging
wire $gate [list A $merging_n]
lassign [take_spare OAI21x1_ASAP7_75t_L $x $y eco3_merging_next_n] gate merging_next_n
wire $gate [list A1 $forwarding_n A2 $merging B $merging_next]
lassign [take_spare INVx1_ASAP7_75t_L $x $y eco3_merging_next] gate merging_gated
[[eco_inst $merging_flop] findITerm D] disconnect
wire $gate [list A $merging_next_n]
wire [eco_inst $merging_flop] [list D $merging_gated]

foreach object $held { $object setDoNotTouch 1 }

# routes of every net whose pins changed
set again [eco_unroute $before]
puts "eco3: $again nets routed again"
global_route -end_incremental
set markers [eco_detailed_route $reports/eco_drc.rpt]
puts "eco3: $markers markers after the detailed route"
global_connect

eco_count three $snapshot
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} { incr changed; continue }
    lassign [dict get $snapshot $name] location orient master
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $master ne [[$inst getMaster] getName]} { incr changed }
}
if {$changed || [llength [$block getInsts]] != [dict size $snapshot]} { error "eco3: the change touched the base layers" }

# spares left by cell
set left {}
dict for {cell insts} $spares { lappend left "[llength $insts] $cell" }
puts "eco3: spares left: [join $left {, }]"

drt::check_drc -output_file $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "eco3 final: $markers routing markers"

# The registers keep their spares' names, so the equivalence tool gets the map as a hint.
set file [open $out_dir/registers.txt w]
foreach register $registers { puts $file [join $register \t] }
close $file

write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/final.v
