# Picture of the routed layout (doc/images/routed.png); openroad reads the layout as DEF.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeregfile_128x64.lef
read_def build/pnr/11_final.def

# cells, macros, pins and signal wires without the power grid and fillers
set hidden {}
foreach control {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend hidden -display_option [list $control false]
}
save_image -width 600 {*}$hidden doc/images/routed.png
