# Synthesis of an ECO's added logic (eco/ecoN_logic.sv) for gatesyn, with the libraries and
# cell rules of tools/synth.tcl. Settings come from the environment (tools/flow.mk):
# ECO_TOP, ECO_FILE, ECO_NETLIST, THREADS. Delays come from constraints/vlsu_eco_logic.sdc.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set_thread_count $::env(THREADS)

foreach vt {LVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        read_liberty $libs/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The logic is combinational and joins the database's own flops, so no flop, latch or tie
# cell may appear; the ECO stage sizes and buffers it on the routed database.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFF* DHL* DLL* ICG* TIE* *_ASAP7_75t_R}
set_design_rules -same_polarity

read_rtl -top $::env(ECO_TOP) $::env(ECO_FILE)
read_sdc constraints/vlsu_eco_logic.sdc
synthesize -effort medium
write_netlist $::env(ECO_NETLIST)
report_cell_usage -flat
