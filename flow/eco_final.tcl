# Fill, wiring checks and the final database, DEF and netlist of an ECO level (ECO_DIR).
source flow/common.tcl
set ::clock_tree_built 1
set out_dir $::env(ECO_DIR)
set reports $out_dir/reports
read_views {SS TT FF}
read_db $out_dir/eco_route.odb
read_sdc constraints/vlsu_func.sdc
set_cell_rules
set_wire_values
set_layers
set block [ord::get_db_block]

set fillers {}
foreach flavour $flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose

drt::check_drc -output_file $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "eco final: $markers routing markers"

write_db $out_dir/final.odb
write_def $out_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/final.v
