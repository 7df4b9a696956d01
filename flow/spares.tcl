# Spare cells for changes in metal only.
source flow/common.tcl
load_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# One group. The mix follows what ECO one and ECO two added and what a change in metal
# needs: a scan flop for a new register, inverters for polarity, the small inverting gates,
# an AOI22 that serves as a multiplexer with an inverter (the library has none), an XNOR for
# compares, and a buffer and a delay cell for long nets and hold.
set group_cells {
    flop SDFHx1_ASAP7_75t_L
    inv0 INVx1_ASAP7_75t_L
    inv1 INVx1_ASAP7_75t_L
    inv2 INVx1_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    aoi22 AOI22x1_ASAP7_75t_L
    oai22 OAI22x1_ASAP7_75t_L
    xnor2 XNOR2x1_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    delay HB1xp67_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_L
}

# core and bank columns
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set columns [dict create]
set banks_top $core_bottom
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set columns [um [$box xMin]] [um [$box xMax]]
    set banks_top [expr {max($banks_top, [um [$box yMax]])}]
}
set column_edges {}
foreach left [lsort -real [dict keys $columns]] { lappend column_edges [list $left [dict get $columns $left]] }
if {[llength $column_edges] != 4} { error "spares: [llength $column_edges] bank columns found, 4 expected" }

# Group sites. Most changes land in the control and ordering regions above the banks
# (ordering, mirror, line generator, extent, command queue), so they get eleven columns of
# three groups. Each space between bank columns gets a few, and so does the L2 region,
# whose groups stand clear of the east load column, since that column's M6 is nearly full.
set sites {}
set band [expr {$core_top - $banks_top}]
for {set column 0} {$column < 11} {incr column} {
    foreach share {0.17 0.5 0.83} {
        lappend sites [list [expr {$core_left + ($core_right - $core_left) * ($column + 0.5) / 11}] \
            [expr {$banks_top + $band * $share}]]
    }
}
set channel_shares [list {0.17 0.5 0.83} {0.25 0.75} {0.17 0.5 0.83}]
for {set gap 0} {$gap < 3} {incr gap} {
    set x [expr {([lindex $column_edges $gap 1] + [lindex $column_edges [expr {$gap + 1}] 0]) / 2}]
    foreach share [lindex $channel_shares $gap] {
        lappend sites [list $x [expr {$core_bottom + ($banks_top - $core_bottom) * $share}]]
    }
}
set l2_left [expr {[lindex $column_edges 3 1] + 10.0}]
foreach share {0.17 0.5 0.83} {
    lappend sites [list [expr {($l2_left + $core_right) / 2}] [expr {$core_bottom + ($banks_top - $core_bottom) * $share}]]
}

# Each group is a row of cells from its site, with every input on the group's tie cell and
# every output open. The flop joins the clock net before the tree is built and the scan
# enable here, and the scan stitch puts it on a chain, so a change that uses it keeps full
# scan and the tree. Gates and tie cells are kept from sizing and removal. Flops stay free,
# since a flop that may not be touched stops the tree builder.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
set area 0.0
foreach site $sites {
    lassign $site x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set tie_net [odb::dbNet_create $block spare${group}_low]
    foreach {kind cell} $group_cells {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} { error "spares: no master $cell" }
        set inst [odb::dbInst_create $block $master spare${group}_$kind]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        if {$kind eq "tie"} {
            [$inst findITerm L] connect $tie_net
        } elseif {$kind eq "flop"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $tie_net
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    incr group
}
global_connect
puts [format "spares: %d groups of %d cells, %d cells, %.1f um2" $group [expr {[llength $group_cells] / 2}] \
    [expr {$group * [llength $group_cells] / 2}] $area]
save_stage 4_spares
