# Libraries, layers and wire values shared by the layout stages. Run from the repository root.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set pnr_dir build/pnr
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

proc load_stage {name {corners SS} {sdc constraints/vlsu_func.sdc}} {
    global pnr_dir
    read_views $corners
    read_db $pnr_dir/$name.odb
    read_sdc $sdc
    set_cell_rules
    set_wire_values
    set_layers
}

proc save_stage {name} {
    global pnr_dir
    write_db $pnr_dir/$name.odb
}
