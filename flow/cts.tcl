set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK CELLS
# The tree is built of SLVT buffers. An LVT tree extracted at 357 to 393 ps at SS, over the 350 ps
# limit on insertion delay, and its cells are about one percent of the block, far inside the SLVT cap.
# BUFx4 is left out: as an inner stage of the crossbar's branch it drove 20 fF with a 61 ps slew, and
# put the latest clock pin 6 ps over the limit.
set flavour SL
set tree_cells [lmap size {6f 8 12 16f} { format BUFx%s_ASAP7_75t_%s $size $flavour }]
set root_cell BUFx24_ASAP7_75t_$flavour
set trunk_cell BUFx24_ASAP7_75t_$flavour
set macro_cell BUFx12_ASAP7_75t_$flavour

# PORT BUFFERS
# Every port that switches meets a buffer of its own at the pin, which sign-off asks for. The clock
# port gets the root buffer of the tree instead.
buffer_ports -inputs -outputs

# SPARE FLOPS
# They come off the clock while the tree is built, and hang on its nearest leaf afterwards.
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
        [$inst findITerm CLK] disconnect
        lappend spare_flops $inst
    }
}

# TAP POINT
# The trunk ends at the centre of the register clock pins, which lies in the middle of the logic
# region below the macro band.
set sum_x 0.0
set sum_y 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq "NULL"} continue
    lassign [pin_center [$inst findITerm CLK]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr flops
}
set tap_x [expr {$sum_x / $flops}]
set tap_y [expr {$sum_y / $flops}]
puts [format "clock tree: %d registers, tap point at (%.1f, %.1f) um" $flops $tap_x $tap_y]

# MACRO CLOCK GATES
# Each SRAM's clock comes from a gate of its own in the bank. The gates come off the clock before the
# tree is built, so that the tree builder balances registers alone. They are joined again below, each
# placed at its channel mouth below the SRAM's clock pin.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        error [format "the clock of %s does not come from a clock gate" [$inst getName]]
    }
    dict set macro_gates $inst $gate
    [$gate findITerm CLK] disconnect
}

# TRUNK
# A straight run of large buffers from the clock pin at the southwest corner to the tap point. Hops
# of up to 150 um gave the shortest insertion delay, and the wide rule below keeps their edges sharp.
# The tree builder puts its root buffer at the pin, so the trunk starts one hop away from it. The
# trunk is kept out of the builder's hands. The builder then places each unit's clock gate at its
# own branch and balances the gated branches against each other.
lassign [pin_center [lindex [[$block findBTerm clk_core] getBPins] 0]] pin_x pin_y
set trunk_length [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
set hops [expr {max(1, int(ceil($trunk_length / 150.0)))}]
set net [get_nets clk_core]
set trunk {}
for {set hop 1} {$hop <= $hops} {incr hop} {
    set share [expr {$hop / double($hops)}]
    set x [expr {$pin_x + $share * ($tap_x - $pin_x)}]
    set y [expr {max($pin_y + $share * ($tap_y - $pin_y), 3.0)}]
    set buffer [insert_buffer -net $net -buffer_cell $trunk_cell -location [list $x $y] \
        -buffer_name clock_trunk_buffer_$hop -net_name clock_trunk_net_$hop]
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    lappend trunk $buffer
}
foreach buffer $trunk { set_dont_touch $buffer }
puts [format "clock tree: trunk of %d buffers over %.0f um" [llength $trunk] $trunk_length]
detailed_placement

# TREE
# Options of the tree builder that OpenROAD does not name, such as a bound on skew, come from the
# tool layer.
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf $root_cell -buf_list $tree_cells -apply_ndr none {*}$tree_options

# MACRO BRANCHES
# Each SRAM's clock gate stands just below the SRAM's clock pin, at the channel mouth, and drives a
# buffer of its own there: the gate alone gave 171 ps and a 329 ps slew into the pin. Its clock input
# hangs on the inner net of the tree that brings the SRAM's clock nearest to 20 ps ahead of the mean
# arrival of the crossbar's and the banks' registers at SS. The inner nets within 80 um are tried in
# turn, and those within 160 um where none is nearer. The early arrival covers part of the SRAM's 50 ps
# hold time and keeps within the skew budget.
estimate_parasitics -placement
proc rise_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# Nets that reach registers or gates are no candidates: a gate behind them comes too late.
set branch_nets {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver ""
    set leaf 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isOutputSignal]} {
            if {[string match BUF* [$master getName]]} { set driver $term }
        } elseif {[string match BUF* [$master getName]]} {
            lappend pending [[[$term getInst] findITerm Y] getNet]
        } else {
            set leaf 1
        }
    }
    if {$driver ne "" && !$leaf} { lappend branch_nets [list $net $driver] }
}

set register_times {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {![string match u_xbar.* [$inst getName]]} continue
    lappend register_times [rise_arrival [$inst findITerm CLK]]
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set macro_target [expr {$register_mean - 20.0}]

set macro_index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $macro_gates]] {
    set clock_pin [$inst findITerm clk]
    set gate [dict get $macro_gates $inst]
    lassign [pin_center $clock_pin] x y
    set y [expr {[microns [[$inst getBBox] yMin]] - 3.0}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_cell] clock_macro_buffer_$macro_index]
    $buffer setLocation [expr {round(($x - 0.5) * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block clock_macro_net_$macro_index]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $clock_pin disconnect
    $clock_pin connect $macro_net
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    $gate setLocation [expr {round(($x - 0.5) * $dbu)}] [expr {round(($y - 1.5) * $dbu)}]
    $gate setPlacementStatus PLACED
    global_connect

    set candidates {}
    foreach reach {80.0 160.0} {
        foreach entry $branch_nets {
            lassign $entry net driver
            lassign [pin_center $driver] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance <= $reach} { lappend candidates [list $distance $net] }
        }
        if {[llength $candidates]} break
    }
    if {![llength $candidates]} {
        error [format "no inner net of the clock tree passes within 160 um of %s" [$inst getName]]
    }
    set best ""
    set best_miss 1e9
    foreach entry $candidates {
        set net [lindex $entry 1]
        [$gate findITerm CLK] connect $net
        estimate_parasitics -placement
        set miss [expr {abs([rise_arrival $clock_pin] - $macro_target)}]
        if {$miss < $best_miss} {
            set best $net
            set best_miss $miss
        }
        [$gate findITerm CLK] disconnect
    }
    [$gate findITerm CLK] connect $best
    estimate_parasitics -placement
    puts [format "clock tree: %s on %s, clock at %.1f ps against %.1f ps for its registers" \
        [$inst getName] [$best getName] [rise_arrival $clock_pin] $register_mean]
    set_dont_touch [sta::db_to_sta_inst $buffer]
    incr macro_index
}
detailed_placement

# SPARE FLOP CLOCKS
# Each spare flop joins the leaf net whose buffer stands nearest, so its clock arrives with that
# leaf's registers. A leaf is a net of the tree that reaches register clock pins.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend leaves [list $net {*}[pin_center $driver]]
            break
        }
    }
}
set hung_distance 0.0
foreach flop $spare_flops {
    lassign [pin_center [$flop findITerm CLK]] x y
    set best ""
    set best_distance 0.0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$flop findITerm CLK] connect $best
    set hung_distance [expr {max($hung_distance, $best_distance)}]
}
puts [format "clock tree: %d spare flops on %d leaves, at most %.1f um from the leaf buffer" \
    [llength $spare_flops] [llength $leaves] $hung_distance]

# NON-DEFAULT RULE
# Trunk and inner branches run wide on the upper layers. The kit's width tables allow no double
# width there, so the rule takes the next legal width (0.12 um on M4 and M5, 0.16 um on M6 and M7)
# with the wide-metal spacing. Nets that reach registers keep the default rule, so that the leaves
# can reach the pins on M2 and M3.
create_ndr -name clock_wide -width {M4:M5 0.12 M6:M7 0.16} -spacing {M4:M7 0.072}
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clock_* [$net getName]]} continue
    set leaf 0
    foreach term [$net getITerms] {
        set master [[$term getInst] getMaster]
        if {[$term isInputSignal] && ([$master isSequential] || [$master isBlock]) && ![string match ICG* [$master getName]]} {
            set leaf 1
            break
        }
    }
    if {$leaf} continue
    assign_ndr -ndr clock_wide -net [$net getName]
    incr ruled
}
puts "clock tree: $ruled inner clock nets on the wide rule"

# SCAN ORDER BEHIND THE TREE
# A scan hop between two leaves of the tree sees their skew, and hold repair pays for it, while a hop
# under one leaf needs no buffer. Each chain therefore keeps its flops and ends, and its inner flops
# are grouped by leaf net, the groups in the order of their first flop on the chain and the flops of a
# group in their chain order.
set handle [open [file join [file dirname $::env(FLOW_OUT)] scan_stitched.txt]]
set chains [split [string trim [read $handle]] "\n"]
close $handle
set hops_before 0
set hops_after 0
set handle [open [file join [file dirname $::env(FLOW_OUT)] scan_chains.txt] w]
foreach line $chains {
    lassign $line - chain length scan_in
    set names [lrange $line 4 end-1]
    set flops [lmap name $names { $block findInst $name }]
    set groups [dict create]
    foreach flop [lrange $flops 1 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [list [lindex $flops 0] {*}[concat {*}[dict values $groups]] [lindex $flops end]]
    set previous ""
    foreach old $flops new $order {
        if {$previous ne ""} {
            if {[[$old findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} { incr hops_before }
            if {[[$new findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} { incr hops_after }
            set input [$new findITerm SI]
            $input disconnect
            $input connect [[$last findITerm QN] getNet]
        }
        set previous $old
        set last $new
    }
    puts $handle "chain $chain $length $scan_in [lmap flop $order { $flop getName }] [lindex $line end]"
}
close $handle

# Buffers that fed the old hops alone now drive nothing and go.
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match {BUF*} [$master getName]] || [$inst isDoNotTouch]} continue
        if {[string match {input*} [$inst getName]] || [string match {output*} [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        if {[llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
    }
}
puts [format "scan: hops between leaves %d before and %d after, %d buffers removed" $hops_before $hops_after $removed]

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean register clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# HOLD REPAIR
# The hold buffers are barred from synthesis and from setup repair. They are freed for hold repair
# alone, where their long delay saves cells. The margin is set in flow/flow.mk.
unset_dont_use {HB*_ASAP7_75t_*}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
set_dont_use {HB*_ASAP7_75t_*}

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
set report_dir [file join [file dirname $::env(FLOW_OUT)] reports]
file mkdir $report_dir
estimate_parasitics -placement
report_cts -out_file [file join $report_dir 6_cts_tree.txt]
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1 > [file join $report_dir 6_cts_latency_$corner.txt]
}
report_clock_skew -digits 1 > [file join $report_dir 6_cts_skew.txt]
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    > [file join $report_dir 6_cts_setup.txt]
report_checks -corner fast -path_delay min -group_path_count 20 -format full_clock_expanded \
    > [file join $report_dir 6_cts_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $report_dir 6_cts_drv.txt]
