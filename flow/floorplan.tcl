# Floorplan of the vlsu block.
source flow/common.tcl
read_views
read_verilog [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "build/synth/vlsu.v"}]
link_design vlsu
read_sdc $func_sdc
set_cell_rules
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# Outline, frozen at RTL freeze. It was sized from the first synthesis so that the synthesized
# cells, flops at the area of their scan twins, and the macros fill 46% of a core 1.2 times as
# tall as it is wide. The utilization of the netlist at hand is only reported.
set core_width 154.332
set core_height 185.220
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

# Line buffer banks. Each macro is told load or store by where its data goes: the load banks
# are filled from the L2 response and read towards the register file write port, the store
# banks are filled from the register file read response and read towards the L2 request.
# Its word of the line comes from the L2 data bits that it reaches.
proc port_bits {nets forward depth} {
    set seen [dict create]
    set found {}
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq ($forward ? "OUTPUT" : "INPUT")} { lappend found [$bterm getName] }
            }
            # Selects, enables and resets fan out widely and carry no line data.
            if {[llength [$net getITerms]] > 80} continue
            foreach iterm [$net getITerms] {
                if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} continue
                foreach other [[$iterm getInst] getITerms] {
                    if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                    if {[[$other getMTerm] getName] eq "CLK" || [$other getNet] eq "NULL"} continue
                    lappend next [$other getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc pin_nets {inst pattern} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# the commonest line word among port bits of one bus
proc line_word {bits bus} {
    set votes [dict create]
    foreach bit $bits {
        if {[regexp "^${bus}\\\[(\\d+)\\\]$" $bit -> index]} { dict incr votes [expr {$index / 64}] }
    }
    set best -1
    set most 0
    dict for {word count} $votes { if {$count > $most} { set best $word; set most $count } }
    return $best
}

set banks [dict create load {} store {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set read_to [port_bits [pin_nets $inst rdata_out*] 1 32]
    set write_from [port_bits [pin_nets $inst wdata_in*] 0 32]
    set load_score [llength [lsearch -all $read_to rf_wr_data*]]
    incr load_score [llength [lsearch -all $write_from l2_rsp_data*]]
    set store_score [llength [lsearch -all $read_to l2_req_data*]]
    incr store_score [llength [lsearch -all $write_from rf_rsp_data*]]
    if {$load_score > $store_score} {
        set kind load
        set word [line_word $write_from l2_rsp_data]
    } else {
        set kind store
        set word [line_word $read_to l2_req_data]
    }
    puts "floorplan: [$inst getName] holds $kind word $word (data flow scores load $load_score, store $store_score)"
    dict lappend banks $kind [list $word $inst]
}
foreach kind {load store} {
    set words [lsort -integer [lmap bank [dict get $banks $kind] { lindex $bank 0 }]]
    if {$words ne {0 1 2 3 4 5 6 7}} { error "floorplan: the $kind banks hold words {$words}, not one each of 0 to 7" }
}

# Columns. Four columns of four banks stand on the core's south edge: the store pair around
# the store channel, the buffer control region, the load pair around the load channel, and
# the L2 region east of them. Channels and the L2 region scale with the core; the buffer
# control region keeps 18 um, so its rows stay 14 um wide inside the halos and get taps.
# The west column of each pair is mirrored, so that every pin edge faces its channel.
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set master [$db findMaster $macro_master]
set macro_width [um [$master getWidth]]
set macro_height [um [$master getHeight]]
set control_width 18.0
set scale [expr {($core_width - 4 * $macro_width - $control_width) / (32.0 + 32.0 + 39.4)}]
set channel_width [expr {32.0 * $scale}]
set column_x [dict create]
dict set column_x store_west $core_left
dict set column_x store_east [expr {$core_left + $macro_width + $channel_width}]
dict set column_x load_west [expr {[dict get $column_x store_east] + $macro_width + $control_width}]
dict set column_x load_east [expr {[dict get $column_x load_west] + $macro_width + $channel_width}]
dict for {column x} $column_x {
    dict set column_x $column [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# The bank pins are 24 nm wide on M4 at the bank's edge, 48 nm from its own supply stripes.
# Where an M5 track crosses a pin, the router drops a via onto it from above, and the via's
# M4 enclosure breaks spacing to those stripes (over a thousand markers in each such column).
# So each column moves by whole sites until no M5 track lies inside its pin edge.
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set pin_width 0.024
dict for {column x} $column_x {
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
        set left [expr {$x + $shift * $site_width}]
        set edge [expr {[string match *_west $column] ? $left + $macro_width - $pin_width : $left}]
        set crossed 0
        foreach track $m5_tracks {
            set offset [expr {[um $track] - $edge}]
            if {$offset > 0.001 && $offset < $pin_width - 0.001} { set crossed 1; break }
        }
        if {!$crossed} break
    }
    if {$crossed} { error "floorplan: no site near x [format %.3f $x] keeps M5 tracks off the $column pins" }
    dict set column_x $column $left
    if {$shift} { puts "floorplan: $column moved by $shift sites to keep M5 tracks off its pins" }
}
puts [format "floorplan: channels %.1f um, L2 region %.1f um" $channel_width \
    [expr {$core_left + $core_width - [dict get $column_x load_east] - $macro_width}]]

foreach kind {store load} {
    foreach bank [dict get $banks $kind] {
        lassign $bank word inst
        set side [expr {$word < 4 ? "west" : "east"}]
        set x [dict get $column_x ${kind}_$side]
        set y [expr {$core_bottom + ($word % 4) * $macro_height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$side eq "west" ? "MY" : "R0"}]
        $inst setPlacementStatus FIRM
    }
}

# Halos keep rows and cells 2 um off every macro edge.
set halo 2.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}

# Pins sit on their interface's edge next to the logic that they feed: scalar ordering west
# above the banks, vector issue north over the control region with clock, reset and scan
# beside it, register file writes south under the load channel and reads under the store
# channel, and the L2 link east. East and west pins use M4 and M6, north and south M5 and M7.
set die_right [expr {$margin + $core_width + $margin}]
set die_top [expr {$margin + $core_height + $margin}]
set banks_top [expr {$core_bottom + 4 * $macro_height + $halo}]
set control_left [expr {$core_left + $core_width * 55.0 / 155.0}]
set store_channel [list [expr {[dict get $column_x store_west] + $macro_width}] [dict get $column_x store_east]]
set load_channel [list [expr {[dict get $column_x load_west] + $macro_width}] [dict get $column_x load_east]]
proc span {range} { format %.3f-%.3f {*}$range }

# A speed grade takes the base's pins exactly as they stand (FROZEN_PINS, the list that the
# base's floorplan writes below), since the pin placer follows the netlist and would order
# them anew.
if {[info exists ::env(FROZEN_PINS)]} {
    set file [open $::env(FROZEN_PINS)]
    set placed 0
    foreach line [split [string trim [read $file]] \n] {
        lassign $line name layer x0 y0 x1 y1
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]]} { error "floorplan: frozen pin $name is not a port, or is placed twice" }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
        $pin setPlacementStatus PLACED
        incr placed
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} { error "floorplan: port [$bterm getName] has no frozen pin" }
    }
    puts "floorplan: $placed pins taken from $::env(FROZEN_PINS)"
} else {
    set_io_pin_constraint -region left:[span [list $banks_top $die_top]] -pin_names [get_ports sc_*]
    set_io_pin_constraint -region top:[span [list $control_left $die_right]] -pin_names [get_ports vi_*]
    set_io_pin_constraint -region top:[span [list 0 $control_left]] -pin_names [get_ports {clk rst_n scan_*}]
    set_io_pin_constraint -region bottom:[span $load_channel] -pin_names [get_ports rf_wr_*]
    set_io_pin_constraint -region bottom:[span $store_channel] -pin_names [get_ports {rf_rd_* rf_rsp_*}]
    set_io_pin_constraint -region right:* -pin_names [get_ports l2_*]
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
}

# pin list: name, layer and box in database units
set file [open $pnr_dir/1_pins.txt w]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $file [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
close $file

# Taps in every row; rows are cut around the macros by the halo.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# The crossbar channels carry most of the wiring between the banks, and the macro pins need
# room for hold buffers later, so cells there are held to half the density of the rows.
# The south end of the load channel is left free, for the register file write register and its
# skid buffer next to their pins: held to half density there, half of them went east of the
# load columns, and their nets overflowed in the die's margin under the east column.
set write_end [expr {$core_bottom + 30.0}]
foreach channel [list $store_channel $load_channel] bottom [list $core_bottom $write_end] {
    lassign $channel left right
    set blockage [odb::dbBlockage_create $block [dbu [expr {$left + $halo}]] [dbu $bottom] [dbu [expr {$right - $halo}]] [dbu $banks_top]]
    $blockage setMaxDensity 50
}

# Under the east load column only the die's margin is free of the banks' obstruction on M2
# and M4, so wires from cells in the lowest rows of the L2 region west to the register file
# write pins and from the store banks squeeze through it. The first 10 um of the L2 region
# beside the column are held to a third of the rows, so that such cells sit higher and their
# wires cross the column on M6; without it one M4 edge of that margin overflowed by a track.
set l2_left [expr {[dict get $column_x load_east] + $macro_width + $halo}]
set blockage [odb::dbBlockage_create $block [dbu $l2_left] [dbu $core_bottom] [dbu [expr {$l2_left + 12.0}]] [dbu [expr {$core_bottom + 10.0}]]]
$blockage setMaxDensity 30

save_stage 1_floorplan
