# ECO revision: ECO one with configuration bit 8, scalar stores waiting for older vector loads
include = ["signoff/vlsu_eco2.limits.toml", "signoff/vlsu_power.toml"]
design = "build/eco2/design.json"

[files]
synth = "build/eco2/synth/vlsu.v"
def = "build/eco2/pnr/final.def"
gds = "build/eco2/pnr/final.gds"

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
reason = "scan chains are stitched by placement after the first global placement, and the ECO's flops are stitched into the nearest chain"

# The scalar check compares 16-byte chunks, and a scalar access of at most 8 aligned bytes
# never crosses one, so its offset within the chunk and its size are not read. The mirror
# keeps a store's word and byte enables, which make the low three bits of its address redundant.
[[allow]]
what = "unread_input"
names = ["sc_chk_addr[0]", "sc_chk_addr[1]", "sc_chk_addr[2]", "sc_chk_addr[3]",
         "sc_chk_size", "sc_sb_alloc_addr[0]", "sc_sb_alloc_addr[1]", "sc_sb_alloc_addr[2]"]
reason = "chunk-granular ordering checks; the byte enables carry a store's position in its word"

# The ECO starts from ECO one's routed database. Outline, pins, macros, power grid and
# clock tree stay as they are, and so does the place of every cell that stands.
[frozen]
start = "build/eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# M8 and M9 carry only the grid, and the V7 and V8 cuts only join its straps to M7 and to
# each other, since signals stop at M7, so no shape on them may change.
layers = ["V7", "M8", "V8", "M9"]
# ECO two's 66 new flops (bit 8 now and at the last 64 sequence numbers, and the check's C1
# register) are sinks that the tree did not have. Each hangs on the clock net of a flop of
# its own group, and no clock cell is added or moved.
except = ["u_extent.store_wait*", "u_order.c1_store_wait*"]
reason = "a functional ECO on the routed database of the level below; the listed flops are its new clock sinks"
