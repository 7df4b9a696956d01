# Low-power revision with ECO three: configuration bit 9 turns off forwarding from the store
# buffer mirror, made in metal only on the low-power revision's spare cells
include = ["signoff/vlsu_lp_eco3.limits.toml", "signoff/vlsu_power.toml"]
design = "build/vlsu_lp_eco3/design.json"

[files]
synth = "build/vlsu_lp_eco3/synth/vlsu.v"
def = "build/vlsu_lp_eco3/pnr/final.def"
gds = "build/vlsu_lp_eco3/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vlsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after the first global placement"

# The scalar check compares 16-byte chunks, and a scalar access of at most 8 aligned bytes
# never crosses one, so its offset within the chunk and its size are not read. The mirror
# keeps a store's word and byte enables, which make the low three bits of its address redundant.
[[allow]]
what = "unread_input"
names = ["sc_chk_addr[0]", "sc_chk_addr[1]", "sc_chk_addr[2]", "sc_chk_addr[3]",
         "sc_chk_size", "sc_sb_alloc_addr[0]", "sc_sb_alloc_addr[1]", "sc_sb_alloc_addr[2]"]
reason = "chunk-granular ordering checks; the byte enables carry a store's position in its word"

# A metal-only change on the low-power revision's routed database: every cell keeps its
# master and place, fill included, and only wires and vias on M1 to M7 change. The spare
# flops that the change uses were already on their clock leaves and scan chains.
[frozen]
start = "build/vlsu_lp/pnr/12_final.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "ECO three is made in metal only on spare cells, after the revision's base layers are taped out"
