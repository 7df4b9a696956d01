# Global placement, timing driven, with the scan inputs still open.
source flow/common.tcl
load_stage 3_scan_swap

set place_density 0.55
global_placement -timing_driven -density $place_density
save_stage 4_global_place
