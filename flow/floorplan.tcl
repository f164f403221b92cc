source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
set core_width [expr {$core_sites * 0.054}]
set core_height [expr {$core_rows * 0.27}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# MACRO BAND
# The nine SRAMs stand in one row along the north edge in data-flow order. Each pair faces a shared
# channel with its pins (west macro R180, east macro MX), and w faces a channel of its own. The width
# left over east of the row is logic area. A strip too narrow to hold tapped rows (under 14 um) is
# shared out over the channels instead.
set bank_order {w r0 r1 t0 t1 p0 p1 x0 x1}
set orientations {w R180 r0 R180 r1 MX t0 R180 t1 MX p0 R180 p1 MX x0 R180 x1 MX}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {u_bank_([a-z][0-9]?)\W} [$inst getName] -> bank] || $bank ni $bank_order} {
        error "SRAM [$inst getName] belongs to no known bank"
    }
    dict set macros $bank $inst
}
if {[dict size $macros] != [llength $bank_order]} {
    error "found SRAMs of banks [dict keys $macros], expected $bank_order"
}

set master [[dict get $macros w] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set channel_count 5
set channel_least 14.0
set spare [expr {$core_right - $core_left - [llength $bank_order] * $macro_width - $channel_count * $channel_least}]
if {$spare < 0} {
    error [format "the macro band needs %.1f um more core width" [expr {-$spare}]]
}
set channel_width $channel_least
if {$spare < $channel_least} {
    set channel_width [expr {floor(($channel_least + $spare / $channel_count) / 0.054) * 0.054}]
}
# The flipped macros have their M4 pins on track when the origin lies 0.024 um off the 0.048 um pitch.
set band_bottom [expr {floor(($core_top - $macro_height - 0.024) / 0.048) * 0.048 + 0.024}]

set x $core_left
set channels {}
foreach bank $bank_order {
    set inst [dict get $macros $bank]
    place_macro -macro_name [$inst getName] -location [list $x $band_bottom] \
        -orientation [dict get $orientations $bank]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_width}]
    if {[dict get $orientations $bank] eq "R180"} {
        lappend channels [list $x [expr {$x + $channel_width}]]
        set x [expr {$x + $channel_width}]
    }
}
dict for {bank inst} $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "SRAM of bank $bank lies outside the core"
    }
    dict for {other neighbour} $macros {
        set edge [$neighbour getBBox]
        if {$other ne $bank && [$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax]
                && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
            error "SRAMs of banks $bank and $other overlap"
        }
    }
}
puts [format "macro band: channels of %.2f um, band bottom at %.2f um" $channel_width $band_bottom]

# HALOS AND CHANNELS
# Rows stop 2 um short of every macro, which keeps the M4 pins free. The channels carry a soft
# blockage, so that only the bank controllers' buffers and repairs settle there.
set halo 2.0
set halo_dbu [expr {int($halo * $dbu)}]
dict for {bank inst} $macros {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
foreach span $channels {
    lassign $span left right
    create_blockage -soft -region [list $left $band_bottom $right $core_top]
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# The clock enters near the southwest corner, where the chip's clock spine ends. Scan pins are set by
# hand in pairs, one pair in each sixteenth of the south edge, and the chains take them from west to
# east.
place_pin -pin_name clk_core -layer M5 -location [list [expr {$core_left + 1.0}] 0] -force_to_die_boundary

set strip [expr {($core_right - $core_left) / 16.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    set middle [expr {$core_left + ($chain + 0.5) * $strip}]
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$middle - 1.0}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$middle + 1.0}] 0] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list [expr {$core_left + 8 * $strip}] 0] -force_to_die_boundary

# The stream pins and rst_core_n keep the order, heights and spacing that release 1.0's pin placer
# gave them on the west edge below the band and on the lower half of the east edge. An east pin goes
# to the east edge of this die, wherever the abstract of release 1.0 had that edge.
set die_right [expr {[[$block getDieArea] xMax] / double($dbu)}]
set positions [open flow/pin_positions.txt]
set fixed 0
foreach line [split [read $positions] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line pin layer x y width height
    if {$x > $die_right / 2} {
        set x [format %.3f [expr {$die_right - $width / 2}]]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height] \
        -force_to_die_boundary
    incr fixed
}
close $positions
set stream_ports [llength [get_ports {rst_core_n in_* out_*}]]
if {$fixed != $stream_ports} {
    error "flow/pin_positions.txt places $fixed pins of the $stream_ports stream and reset ports"
}
