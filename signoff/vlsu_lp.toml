# Low-power revision: the ECO revision's function with gated bank clocks, implemented afresh at 1.25 ns
include = ["signoff/vlsu_lp.limits.toml", "signoff/vlsu_power.toml"]
design = "build/vlsu_lp/design.json"

[files]
synth = "build/vlsu_lp/synth/vlsu.v"
def = "build/vlsu_lp/pnr/12_final.def"
gds = "build/vlsu_lp/pnr/12_final.gds"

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

# The revision drops into the base's place in the chip floorplan, so its ports, pins, pin order,
# outline and supply layers above the signal routing are the base's.
[frozen]
start = "build/pnr/12_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a low-power revision of the ECO revision that must fit the base's place, pins and power grid"
