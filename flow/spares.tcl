# SPARE CELLS
# Clusters of spare cells stand on a square grid over the logic area of the core, so that a later
# metal-only change finds gates, a flop and a hold buffer near any net. The rule and the mix are set
# out in doc/plan.rst, section Spare cells. The grid is laid over the global placement, which the
# spares leave as release 1.1 had it: each cluster takes the run of sites nearest its grid point that
# no macro, tap or end cap holds, found by querying the rows and the fixed cells on them. The clusters
# are FIRM, so that legalisation moves the placed cells off them and later repairs go round them.
#
# Every input of a spare sits on the cluster's tie-low net and every output is free. The gates are
# dont_touch. The flop stays off the scan chains, with SE on scan_en, and its clock pin is on clk_core
# only until the tree is built: flow/cts.tcl then hangs it on the nearest leaf of the tree, where it
# adds no level to the tree and its clock arrives with its neighbours'. It is left free of
# dont_touch, which would stop the tree builder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set spare_pitch 24.0
set spare_vt R
set spare_mix {
    INVx2 2  BUFx2 1  HB1xp67 1  NAND2x1 2  NOR2x1 2  NAND3x1 1  NOR3x1 1  AND2x2 1  OR2x2 1
    AOI21x1 1  OAI21x1 1  AO21x1 1  AOI22x1 1  AO22x1 1  XOR2x1 1  XNOR2x1 1  SDFHx1 1  TIEHIx1 1
}
set tie_master TIELOx1

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} { error "spares: no cell ${name}_ASAP7_75t_$::spare_vt" }
    return $master
}

# KEEP-OUT
# No cluster within a macro's halo and a micron more, in a macro channel (the soft blockages), or in
# the mouth below the channel of the x pair, which global placement fences for the x pair's bank
# controllers (flow/place.tcl, same box).
set keep_out {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grow [expr {int(3.0 * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set west [[$block findInst u_xbar.u_bank_x0.u_sram.u_mem] getBBox]
set east [[$block findInst u_xbar.u_bank_x1.u_sram.u_mem] getBBox]
set mouth_top [expr {[$west yMin] - int(2.0 * $dbu)}]
lappend keep_out [list [expr {[$west xMax] - int(7.0 * $dbu)}] [expr {$mouth_top - int(21.0 * $dbu)}] \
    [expr {[$east xMin] + int(7.0 * $dbu)}] [expr {$mouth_top + int(1.0 * $dbu)}]]

proc in_keep_out {x0 y0 x1 y1} {
    foreach box $::keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
    }
    return 0
}

# CLUSTER WIDTH
set members {}
set width 0
foreach {name count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
        set master [spare_master $name]
        lappend members [list [string tolower [regsub {x[0-9p]+$} $name ""]] $i $master]
        incr width [$master getWidth]
    }
}
set tie [spare_master $tie_master]
incr width [$tie getWidth]

# FREE RUNS OF A ROW
# A row's occupied spans are those of the fixed cells on it (taps and end caps) and of the clusters
# laid before. They are indexed once by row, and each cluster adds its own.
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [[$block getCoreArea] yMin]
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED PLACED SUGGESTED}} continue
    set cell [$inst getBBox]
    set first [expr {max(0, ([$cell yMin] - $row_base) / $row_height)}]
    set last [expr {([$cell yMax] - 1 - $row_base) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend occupied $index [list [$cell xMin] [$cell xMax]]
    }
}
proc row_spans {row} {
    set index [expr {([[$row getBBox] yMin] - $::row_base) / $::row_height}]
    if {![dict exists $::occupied $index]} { return {} }
    return [lsort -integer -index 0 [dict get $::occupied $index]]
}

# The free start nearest to x for a run of the given width in the row, or "" where none fits.
proc nearest_start {row x run} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set free {}
    set cursor $origin
    foreach span [row_spans $row] {
        lassign $span left right
        if {$left > $cursor} { lappend free [list $cursor $left] }
        set cursor [expr {max($cursor, $right)}]
    }
    if {$cursor < [$box xMax]} { lappend free [list $cursor [$box xMax]] }
    set best ""
    set best_miss ""
    foreach gap $free {
        lassign $gap left right
        # A site of room on each side keeps the pins of the neighbours open.
        set low [expr {$left + $site}]
        set high [expr {$right - $site - $run}]
        if {$high < $low} continue
        set start [expr {min(max($x - $run / 2, $low), $high)}]
        set start [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
        if {$start > $high} continue
        set miss [expr {abs($start + $run / 2 - $x)}]
        if {$best eq "" || $miss < $best_miss} {
            set best $start
            set best_miss $miss
        }
    }
    return $best
}

# GRID
set core [$block getCoreArea]
set pitch [expr {int($spare_pitch * $dbu)}]
set columns [expr {int([$core dx] / $pitch)}]
set grid_rows [expr {int([$core dy] / $pitch)}]
set x_margin [expr {([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_margin [expr {([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set report [open [file join [file dirname $::env(FLOW_OUT)] spares.txt] w]
puts $report "# cluster column row x_um y_um cells (written by flow/spares.tcl)"
set clusters 0
set skipped 0
set cells 0
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + $x_margin + $i * $pitch}]
        set y [expr {[$core yMin] + $y_margin + $j * $pitch}]
        # The row nearest the grid point that has room, looking up to four rows up and down.
        set candidates {}
        foreach row $rows {
            set box [$row getBBox]
            if {[$box xMin] > $x || [$box xMax] < $x} continue
            set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
            if {$distance <= 4 * [$box dy]} { lappend candidates [list $distance $row] }
        }
        set placed ""
        foreach entry [lsort -integer -index 0 $candidates] {
            set row [lindex $entry 1]
            set box [$row getBBox]
            set start [nearest_start $row $x $width]
            if {$start eq ""} continue
            if {[in_keep_out $start [$box yMin] [expr {$start + $width}] [$box yMax]]} continue
            set placed [list $row $start]
            break
        }
        if {$placed eq ""} {
            incr skipped
            continue
        }
        lassign $placed row start
        set name [format "spare_c%02d_r%02d" $i $j]
        set orient [$row getOrient]
        set bottom [[$row getBBox] yMin]

        set tie_inst [odb::dbInst_create $block $tie ${name}_tielo]
        set tie_net [odb::dbNet_create $block ${name}_tie]
        [$tie_inst findITerm L] connect $tie_net
        set cursor $start
        foreach inst_spec [concat [list [list tielo 0 $tie $tie_inst]] $members] {
            lassign $inst_spec kind index master inst
            if {$inst eq ""} {
                set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
                foreach term [$inst getITerms] {
                    if {[$term getSigType] in {POWER GROUND} || ![$term isInputSignal]} continue
                    switch [[$term getMTerm] getName] {
                        CLK { $term connect $clock }
                        SE { $term connect $scan_enable }
                        default { $term connect $tie_net }
                    }
                }
            }
            $inst setOrient $orient
            $inst setLocation $cursor $bottom
            $inst setPlacementStatus FIRM
            if {![string match SDFH* [$master getName]]} {
                $inst setDoNotTouch 1
            }
            incr cursor [$master getWidth]
            incr cells
        }
        $tie_net setDoNotTouch 1
        dict lappend occupied [expr {($bottom - $row_base) / $row_height}] [list $start $cursor]
        puts $report [format "%s %d %d %.3f %.3f %d" $name $i $j [expr {$start / double($dbu)}] \
            [expr {$bottom / double($dbu)}] [expr {[llength $members] + 1}]]
        incr clusters
    }
}
close $report
global_connect
puts [format "spares: %d clusters of %d cells on a %.0f um grid, %d cells, %d grid points kept out" \
    $clusters [expr {[llength $members] + 1}] $spare_pitch $cells $skipped]
