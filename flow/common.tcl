# Libraries, layers and wire values shared by the layout stages. Run from the repository root.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
# A speed grade gives its own layout folder and functional constraints.
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/vlsu_func.sdc"}]
file mkdir $pnr_dir/reports
set_thread_count $::env(THREADS)

# Flavours: LVT is the base, SLVT serves late paths and RVT serves hold buffers.
set flavours {L SL R}
set macro_master fakeregfile_128x64

# Views at one corner, or at several for the stages that repair hold and report the tree.
# The macro has a typical view only, which serves every corner.
proc read_views {{corners SS}} {
    global platform lib_dir lef_dir flavours macro_master
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $lef_dir/$macro_master.lef
    set scope {}
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        if {[llength $corners] > 1} { set scope [list -corner $corner] }
        foreach vt {LVT SLVT RVT} {
            read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
                read_liberty {*}$scope $lib_dir/asap7sc7p5t_[format $group $vt $corner].lib.gz
            }
        }
        read_liberty {*}$scope $lib_dir/$macro_master.lib
    }
}

# The kit's fractional drives stay out, as in synthesis. Every flop is a rising-edge scan
# flop after the swap, so repair may resize SDFH but add no other kind. RVT is kept for the
# hold buffers of the clock tree stage.
proc set_cell_rules {} {
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* DHL* DLL* *_ASAP7_75t_R}]
}

# Wire values of the platform; M8 and M9 carry only the grid and get the extraction rules' resistance.
proc set_wire_values {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Signals and the clock route on M2 to M7; M1 holds the cell pins and rails, M8 and M9 the grid.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc load_stage {name {corners SS} {sdc ""}} {
    global pnr_dir func_sdc
    read_views $corners
    read_db $pnr_dir/$name.odb
    read_sdc [expr {$sdc eq "" ? $func_sdc : $sdc}]
    set_cell_rules
    set_wire_values
    set_layers
}

proc save_stage {name} {
    global pnr_dir
    write_db $pnr_dir/$name.odb
}

# Input port registers: flops whose data input an input port reaches through logic alone.
# Clock, reset and scan enable are left out, since they reach every flop.
proc port_registers {} {
    set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n scan_en}]]
    set registers [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {[get_property $pin lib_pin_name] eq "D"} { dict set registers [[sta::sta_to_db_inst [get_property $pin instance]] getName] 1 }
    }
    return $registers
}

# Hold endpoints by class, worst over the corners loaded: short of hold, and met within the
# margin, for data inputs of port registers and of other flops, scan inputs and bank inputs.
# Also counts the hold buffers that repair has placed so far.
proc hold_census {label margin registers} {
    global macro_master
    set block [ord::get_db_block]
    set short [dict create port 0 data 0 scan 0 bank 0]
    set within [dict create port 0 data 0 scan 0 bank 0]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set class [expr {[dict exists $registers [$inst getName]] ? "port" : "data"}]
            set checks [list [list D $class] {SI scan}]
        } elseif {$master eq $macro_master} {
            set checks {}
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                    lappend checks [list [$mterm getName] bank]
                }
            }
        } else {
            continue
        }
        foreach check $checks {
            lassign $check pin_name class
            set slack [get_property [sta::db_to_sta_pin [$inst findITerm $pin_name]] slack_min]
            if {$slack eq "INF" || $slack eq ""} continue
            if {$slack < 0} {
                dict incr short $class
            } elseif {$slack < $margin} {
                dict incr within $class
            }
        }
    }
    set buffers 0
    set area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr buffers
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    puts [format "hold census %s: short of hold %s; met within %s ps %s; hold buffers %d, %.1f um2" $label $short $margin $within $buffers $area]
}
