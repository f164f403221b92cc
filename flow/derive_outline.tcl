source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set target_utilization 0.46
set aspect 1.25
set margin 2.16
set site_width 0.054
set row_height 0.27

# CELL AREA WITH SCAN
# Each plain flop is counted at the size of the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive tag]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The die is 1.25 times as wide as it is tall, and the core inside the margin holds the area above
# at the starting utilization.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $margin}]
set core_sites [expr {int(round(($aspect * $die_height - 2 * $margin) / $site_width))}]
set core_area [expr {$core_rows * $row_height * $core_sites * $site_width}]

set out [open [file join [file dirname [info script]] outline.tcl] w]
puts $out [format "# Standard cells with scan %.0f um2, macros %.0f um2, core %.0f um2 (%.1f %% used)" \
    $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out "set core_rows $core_rows"
puts $out "set core_sites $core_sites"
puts $out "set core_margin $margin"
close $out
puts "outline: $core_rows rows of $core_sites sites, margin $margin um"
