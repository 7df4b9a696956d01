# Port buffers, electrical repair and detailed placement.
source flow/common.tcl
load_stage 5_scan_stitch

estimate_parasitics -placement
buffer_ports
repair_design

# The legalizer takes a density limit for a hard blockage, so the channel limits, which
# served global placement, are dropped here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the buffers and resized cells
global_connect
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend loose [$inst getName] }
    }
}
if {[llength $loose]} { error "[llength $loose] cells have an open supply pin, such as [lindex $loose 0]" }

# The DEF serves the early sign-off and the picture, the netlist the equivalence check.
save_stage 6_detail_place
write_def $pnr_dir/6_detail_place.def

# The netlist leaves out the cells without function (taps), which have no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $pnr_dir/6_detail_place.v
