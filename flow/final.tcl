# Fill, wiring checks and the final database, DEF and netlist.
source flow/common.tcl
set ::clock_tree_built 1
load_stage 11_eco {SS TT FF}
set block [ord::get_db_block]
set reports $pnr_dir/reports

# Every gap in the rows gets a filler, of the flavour of its neighbours so that the implants
# join; the taps stay. Plain fillers carry no metal, so they cannot break spacing to the
# routed wires as decaps can.
set fillers {}
foreach flavour $flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose

# Routing faults, counted afresh on the filled layout
drt::check_drc -output_file $reports/12_final_drc.rpt
set file [open $reports/12_final_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts "final: $markers routing markers"

save_stage 12_final
write_def $pnr_dir/12_final.def

# The netlist leaves out the cells without function: taps and fillers have no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match FILLER* [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $pnr_dir/12_final.v
