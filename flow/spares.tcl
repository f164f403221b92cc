# SPARE CELLS
# Clusters of spare cells stand on a square grid over the logic area of the core and in every macro
# channel, so that a later metal-only change finds gates and a hold buffer near any net, and a flop
# near any register outside the channels. The rule and the mix are set out in doc/plan.rst, section
# Spare cells. The grid is laid over the global placement, which the spares leave as it was: each
# cluster takes the run of sites nearest its grid point that no macro, tap, end cap or other cluster
# holds, found by querying the rows and the fixed cells on them. The clusters are FIRM, so that
# legalisation moves the placed cells off them and later repairs go round them.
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
    INVx2 2  BUFx2 1  HB1xp67 1  NAND2x1 2  NOR2x1 2  NAND3x1 1  NOR3x1 1  AND2x2 1  OR2x2 2
    AOI21x1 1  OAI21x1 1  AO21x1 1  AOI22x1 1  AO22x1 1  XOR2x1 1  XNOR2x1 1  SDFHx1 1  TIEHIx1 1
}
set tie_master TIELOx1

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
    if {$master eq "NULL"} { error "spares: no cell ${name}_ASAP7_75t_$::spare_vt" }
    return $master
}

# KEEP-OUT
# No grid cluster within a macro's halo and a micron more, in a macro channel (the soft blockages),
# or within a micron of a fence, which global placement keeps for the x pair's bank controllers
# (flow/place.tcl). The channels get clusters of their own below.
set margin [expr {int(1.0 * $dbu)}]
set keep_out {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend macro_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    incr grow $margin
    lappend keep_out [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} { lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# CLUSTER MEMBERS AND WIDTH
# A channel cluster holds no flop. The channels hold few registers and no leaf of the clock tree, and
# a flop hung on the nearest leaf from there became the latest clock pin of the block.
set tie [spare_master $tie_master]
foreach kind {grid channel} {
    set members {}
    set width [$tie getWidth]
    foreach {name count} $spare_mix {
        set master [spare_master $name]
        if {$kind eq "channel" && [$master isSequential]} continue
        for {set i 0} {$i < $count} {incr i} {
            lappend members [list [string tolower [regsub {x[0-9p]+$} $name ""]] $i $master]
            incr width [$master getWidth]
        }
    }
    dict set cluster_members $kind $members
    dict set cluster_width $kind $width
}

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
    return [dict get $::occupied $index]
}

# The spans of a row that boxes of a keep-out cover
proc covered_spans {row boxes} {
    set box [$row getBBox]
    set spans {}
    foreach bound $boxes {
        lassign $bound x0 y0 x1 y1
        if {$y0 < [$box yMax] && [$box yMin] < $y1} { lappend spans [list $x0 $x1] }
    }
    return $spans
}

# The free start nearest to x for a run of the given width in the row, clear of the given spans, or ""
# where none fits.
proc nearest_start {row x run spans} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set free {}
    set cursor $origin
    foreach span [lsort -integer -index 0 $spans] {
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
# A grid point is kept where the row under it holds a run of the cluster's width, with a site of room
# on each side, clear of the keep-out and at most half a cluster and 0.5 um off the point. Taps and
# end caps do not count here. A kept point must then find its run among them, within four rows.
set core [$block getCoreArea]
set pitch [expr {int($spare_pitch * $dbu)}]
set columns [expr {int([$core dx] / $pitch)}]
set grid_rows [expr {int([$core dy] / $pitch)}]
set x_margin [expr {([$core dx] - ($columns - 1) * $pitch) / 2}]
set y_margin [expr {([$core dy] - ($grid_rows - 1) * $pitch) / 2}]
set standoff_margin [expr {int(0.5 * $dbu)}]

proc row_under {x y} {
    foreach row $::rows {
        set box [$row getBBox]
        if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x <= [$box xMax]} { return $row }
    }
    return ""
}

proc fits {row x run bounds spans} {
    if {$row eq ""} { return "" }
    set start [nearest_start $row $x $run [concat $spans [covered_spans $row $bounds]]]
    if {$start eq "" || abs($start + $run / 2 - $x) > $run / 2 + $::standoff_margin} { return "" }
    return $start
}

set points {}
set skipped 0
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + $x_margin + $i * $pitch}]
        set y [expr {[$core yMin] + $y_margin + $j * $pitch}]
        if {[fits [row_under $x $y] $x [dict get $cluster_width grid] $keep_out {}] eq ""} {
            incr skipped
            continue
        }
        dict set points [format "spare_c%02d_r%02d" $i $j] [list grid $x $y $keep_out]
    }
}

# CHANNELS
# Every grid row that crosses a channel gives a cluster on the channel's centre line, where only the
# macros' halos keep it out. It takes the name of the grid column nearest to it, whose own point lies
# on the channel or a macro and is dropped above.
foreach channel $channels {
    lassign $channel left bottom right top
    set x [expr {($left + $right) / 2}]
    set i [expr {int(round(($x - [$core xMin] - $x_margin) / double($pitch)))}]
    for {set j 0} {$j < $grid_rows} {incr j} {
        set y [expr {[$core yMin] + $y_margin + $j * $pitch}]
        if {$y < $bottom || $y + $row_height > $top} continue
        set name [format "spare_c%02d_r%02d" $i $j]
        if {[dict exists $points $name]} { error "spares: $name is both a grid and a channel cluster" }
        dict set points $name [list channel $x $y $macro_boxes]
    }
}

# CLUSTERS
set clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open [file join [file dirname $::env(FLOW_OUT)] spares.txt] w]
puts $report "# cluster column row x_um y_um cells kind (written by flow/spares.tcl)"
set clusters [dict create grid 0 channel 0]
set cells 0
foreach name [lsort [dict keys $points]] {
    lassign [dict get $points $name] spot x y bounds
    set width [dict get $cluster_width $spot]
    scan $name spare_c%d_r%d i j

    # The row nearest the point that has room, looking up to four rows up and down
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
        set start [fits $row $x $width $bounds [row_spans $row]]
        if {$start eq ""} continue
        set placed [list $row $start]
        break
    }
    if {$placed eq ""} {
        error [format "spares: no run of sites within four rows of %s at (%.2f, %.2f) um" $name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lassign $placed row start
    set orient [$row getOrient]
    set bottom [[$row getBBox] yMin]

    set tie_inst [odb::dbInst_create $block $tie ${name}_tielo]
    set tie_net [odb::dbNet_create $block ${name}_tie]
    [$tie_inst findITerm L] connect $tie_net
    set cursor $start
    set members [dict get $cluster_members $spot]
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
    puts $report [format "%s %d %d %.3f %.3f %d %s" $name $i $j [expr {$start / double($dbu)}] \
        [expr {$bottom / double($dbu)}] [expr {[llength $members] + 1}] $spot]
    dict incr clusters $spot
}
close $report
global_connect
set summary "spares: %d grid clusters of %d cells and %d channel clusters of %d cells on a %.0f um grid"
puts [format "$summary, %d cells, %d grid points kept out" \
    [dict get $clusters grid] [expr {[llength [dict get $cluster_members grid]] + 1}] [dict get $clusters channel] \
    [expr {[llength [dict get $cluster_members channel]] + 1}] $spare_pitch $cells $skipped]
