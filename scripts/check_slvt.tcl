# SLVT share of a database's cells (make checks); it failed as it should on build/checks/bad/12_final_slvt.odb, a copy with 26,359 INVx1, BUFx2, AO32x1 and HB1xp67 cells swapped to their SLVT twins (swapMaster, write_db).
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Cells are the standard cells with a function: fillers, taps and macros are left out.
set flavours [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} { error "SLVT share: [$master getName] has no flavour" }
    dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {!$cells} { error "SLVT share: no cells in $::env(CHECK_DB)" }

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
set detail [format "%d of %d cells SLVT (%.1f%%), limit 32%%; LVT %d, RVT %d; fillers, taps and macros not counted" \
    [dict get $flavours SL] $cells $share [dict get $flavours L] [dict get $flavours R]]
if {$share > 32.0} {
    puts "SLVT share: FAIL, $detail"
    exit 1
}
puts "SLVT share: pass, $detail"
