# Extraction and hold at FF of the last repair's layout, in OpenROAD (EXTRACTION=openroad).
source flow/common.tcl
read_views FF
read_def $pnr_dir/11_eco_extract.def

# The technology LEF gives the cuts no resistance. These are the platform's via values
# (setRC.tcl), in ohms a cut; signals use no cut above V7.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/11_eco.spef

read_spef $pnr_dir/11_eco.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set file [open $pnr_dir/11_eco_hold.txt w]
puts $file [sta::worst_slack -min]
close $file

# ends under the hold pad, for a delay cell each
set pad [expr {[info exists ::env(HOLD_PAD)] ? $::env(HOLD_PAD) : 3}]
set file [open $pnr_dir/11_eco_hold_ends.txt w]
foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $pad] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    set cut [string last / $name]
    puts $file [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end] [get_property $path slack]]
}
close $file
