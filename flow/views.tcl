# Hand-off views of one revision at one corner; make views runs it once for each corner.
source flow/common.tcl
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set ::clock_tree_built 1

# One corner a session. With all three loaded, the fast model took the minimum period of
# the slow corner (1,142 ps for 667).
read_views $corner
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
set_wire_values

# The kit has one set of extraction rules, which the flow and sign-off use at every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/vlsu_$corner.spef
read_spef $out/vlsu_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name vlsu_$corner -cell_name vlsu $out/vlsu_$corner.lib

# The abstract does not depend on the corner, so only the typical session writes it. Every
# layer that the block uses is blocked over the whole outline, and the top reaches the
# supply at the M9 pins.
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $out/vlsu.lef
}
