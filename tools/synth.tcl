# Synthesis of the vlsu top at the slow corner, scan-ready, for gatesyn.
# Settings come from the environment (tools/flow.mk): RTL_FILES, SYNTH_SDC, SYNTH_DIR, THREADS.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set lefs $platform/lef
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries at SS. LVT comes first, so it sets the units and gives the flops and clock cells;
# SLVT is there for late paths. RVT buffers and sequential cells are read for the port
# drivers of the SDC and for cells that the RTL instantiates, and stay barred otherwise,
# because RVT is kept for hold buffers in layout. Macros come last.
foreach vt {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $libs/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_liberty $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $libs/fakeregfile_128x64.lib
read_lef $lefs/asap7_tech_1x_201209.lef
read_lef $lefs/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lefs/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lefs/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Cells barred. Fractional drives crowd the pins (the kit's own list). Flops must have a
# scan twin for the swap in layout: DFFHQN becomes SDFH, so the other flops, latches and
# the scan cells themselves stay out. RVT cells are for hold buffers only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H}

# Registers keep their names, values and polarity, so that the RTL checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top vlsu {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates stay, also where their enable folds to a constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICGx*" *]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

synthesize -effort medium -stages $out/stages

write_netlist $out/vlsu.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_estimate > $out/estimate.txt

# summary for the floorplan and the records
set counts [dict create cells 0 std_area 0.0 macros 0 macro_area 0.0 flops 0 clock_gates 0 slvt 0]
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts std_area [expr {[dict get $counts std_area] + $area}]
    if {[string match DFF* $master]} { dict incr counts flops }
    if {[string match ICG* $master]} { dict incr counts clock_gates }
    if {[string match *_SL $master]} { dict incr counts slvt }
}
set summary [open $out/summary.txt w]
puts $summary "cells [dict get $counts cells]"
puts $summary "cell_area_um2 [format %.1f [dict get $counts std_area]]"
puts $summary "flops [dict get $counts flops]"
puts $summary "clock_gates [dict get $counts clock_gates]"
puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]"
puts $summary "macros [dict get $counts macros]"
puts $summary "macro_area_um2 [format %.1f [dict get $counts macro_area]]"
close $summary
