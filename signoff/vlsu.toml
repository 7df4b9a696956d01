# Base revision of the vector load-store unit
include = ["signoff/vlsu.limits.toml", "signoff/vlsu_power.toml"]
design = "design.json"

[files]
synth = "build/synth/vlsu.v"
def = "build/pnr/12_final.def"
gds = "build/pnr/12_final.gds"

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

# The scalar check compares whole 64-byte lines, and a scalar access of at most 8 aligned bytes
# never crosses one, so its offset and size bits are not read. The mirror keeps a store's word
# and byte enables, which make the low three bits of its address redundant.
[[allow]]
what = "unread_input"
names = ["sc_chk_addr[0]", "sc_chk_addr[1]", "sc_chk_addr[2]", "sc_chk_addr[3]", "sc_chk_addr[4]", "sc_chk_addr[5]",
         "sc_chk_size", "sc_sb_alloc_addr[0]", "sc_sb_alloc_addr[1]", "sc_sb_alloc_addr[2]"]
reason = "line-granular ordering checks; the byte enables carry a store's position in its word"
