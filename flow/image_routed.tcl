# Picture of the routed layout (doc/images/routed.png); openroad reads the layout as DEF.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeregfile_128x64.lef
read_def build/pnr/12_final.def

# Macros, pins and the wires on M5 to M7, which carry the crossings of the bank columns;
# the grid, the fillers and the short wires below M5 are left out, which keeps the file small.
set hidden {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell} Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/V1 Layers/V2 Layers/V3 Layers/V4} {
    lappend hidden -display_option [list $control false]
}
save_image -width 400 {*}$hidden doc/images/routed.png
