# ECO 1: REGION NUMBER IN THE STATUS WORD
# A metal-only change of the base layout (doc/plan.rst, ECO 1). Three spare flops count the status
# beats and fifteen spare gates form the next count and set it into bits 63:61 ahead of the ports'
# buffers. No cell is added, removed, moved or resized: spares are rewired from their tie nets and
# leaves, and only the nets whose pins change are routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file join [file dirname $::env(FLOW_OUT)] reports]
file mkdir $report_dir

# Names are matched as the netlist writes them, without the database's escapes.
proc find_one {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco1: [llength $found] cells match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { return [$term getNet] }
    }
    error "eco1: [$inst getName] has no output"
}

# GLOBAL ROUTES
# The guides of every net are rebuilt first, so that the router can take the change incrementally and
# keep every wire that the change does not touch.
global_route
global_route -start_incremental

# TAPPED NETS
# The flops keep QN alone, so the count is formed from the complements: status_sent_n, rst_n (the
# reset pipe's last stage) and each count bit's own QN.
set status_sent_n [output_net [find_one {u_egress.status_sent$*}]]

# rst_n is taken from the reset tree near the egress: the net of its own polarity, behind buffers and
# pairs of inverters from the reset pipe's last stage, whose driver stands nearest the egress. The
# stage's own QN drives the tree's long first wires, and more load there delays the reset in every unit.
proc reset_tap {root near} {
    lassign $near x y
    set best ""
    set best_distance 0
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        set driver [[$net getFirstOutput] getInst]
        if {!$inverted && ![[$driver getMaster] isSequential]} {
            lassign [center [list $driver]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set master [[[$term getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [list [[[$term getInst] findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend pending [list [[[$term getInst] findITerm Y] getNet] [expr {!$inverted}]]
            }
        }
    }
    if {$best eq ""} { error "eco1: no buffered copy of rst_n" }
    puts [format "eco1: rst_n taken from %s, %.1f um from the egress" [$best getName] [expr {$best_distance / double($::dbu)}]]
    return $best
}

# out_valid is NOR2(out_valid_reg_n, rst_port_n_n), the second input brought from the port's reset
# register at the west edge. It arrives late, so it joins the port bits at their last gate; the other
# terms come from the egress flops' QN.
proc behind_buffers {net} {
    while {1} {
        set inst [[$net getFirstOutput] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}
set out_valid_net [behind_buffers [[$block findBTerm out_valid] getNet]]
set out_valid_gate [[$out_valid_net getFirstOutput] getInst]
if {![string match NOR2* [[$out_valid_gate getMaster] getName]]} {
    error "eco1: out_valid does not come from a NOR2"
}
set port_reset_flop [find_one {rst_port_n$*}]
set out_valid_flop [find_one {u_egress.out_valid_reg$*}]
foreach pin {A B} {
    set net [[$out_valid_gate findITerm $pin] getNet]
    set flop [[[behind_buffers $net] getFirstOutput] getInst]
    if {$flop eq $port_reset_flop} {
        set port_reset_n $net
    } elseif {$flop eq $out_valid_flop} {
        set out_valid_reg_n $net
    }
}
if {![info exists port_reset_n] || ![info exists out_valid_reg_n]} {
    error "eco1: the inputs of out_valid's NOR2 come from other registers"
}
set out_last_n [output_net [find_one {u_egress.out_last$*}]]

# Each port of bits 63:61 is driven by its output buffer through an inverter on the output register's
# QN (word_n). The inverter's output also feeds the register's own hold path, so it stays as it is,
# and the buffer's input moves to OAI21(held_i, port_reset_n, word_n), with
# held_i = out_valid_reg_n | out_last_n | count_i_n from two OR2s, the first shared by the three bits.
# The late port_reset_n enters at the last gate.
set port_bits {}
foreach bit {61 62 63} {
    set port_net [[$block findBTerm "out_data\[$bit\]"] getNet]
    set buffer [[$port_net getFirstOutput] getInst]
    set word [[$buffer findITerm A] getNet]
    set inverter [[$word getFirstOutput] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
        error "eco1: out_data\[$bit\] is not driven through an inverter from its register"
    }
    lappend port_bits [list $bit $buffer $word [[$inverter findITerm A] getNet]]
}

# SPARES
# Each function takes the free spare of its kind nearest to the pins that it joins. A spare is free
# while every input but a flop's clock, scan enable and scan input sits on its cluster's tie net.
proc center {objects} {
    set sum_x 0.0
    set sum_y 0.0
    foreach object $objects {
        set box [$object getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]
}

proc spare_free {inst} {
    set tie "[join [lrange [split [$inst getName] _] 0 2] _]_tie"
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [[$term getMTerm] getName] in {CLK SE SI}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ne $tie} { return 0 }
    }
    return 1
}

set taken {}
proc take_spare {kind near} {
    lassign $near x y
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_c\\d+_r\\d+_${kind}_\\d+\$" $name] || $name in $::taken || ![spare_free $inst]} continue
        lassign [center [list $inst]] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco1: no free spare of kind $kind" }
    lappend ::taken [$best getName]
    puts [format "eco1: %s takes %s, %.1f um from its pins" $kind [$best getName] [expr {$best_distance / double($::dbu)}]]
    return $best
}

# Inputs leave the tie net for their signals; the output gets a net of its own.
set touched [dict create]
# A taken spare loses its dont_touch; its tie net keeps its own once the pin has left it.
proc wire_spare {inst inputs output_name} {
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set term [$inst findITerm $pin]
        set old [$term getNet]
        if {$old ne "NULL"} {
            set held [$old isDoNotTouch]
            $old setDoNotTouch 0
            $term disconnect
            $old setDoNotTouch $held
            dict set ::touched [$old getName] $old
        }
        $term connect $net
        dict set ::touched [$net getName] $net
    }
    if {$output_name eq ""} return
    set output [odb::dbNet_create $::block $output_name]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} { $term connect $output }
    }
    dict set ::touched $output_name $output
    return $output
}

# COUNT FLOPS
# The count runs on the egress clock, like the status_sent flop that it follows. Each spare flop taken
# leaves the leaf it hung on for status_sent's leaf, and enters a chain of its own just ahead of the
# nearest flop on a chain that no other count flop took, so the chains stay within one flop of each
# other. The egress flops share one chain, so two of the hops cross to a neighbouring clock gate. Its QN, now that flop's scan input too, is the count bit's complement.
set status_flop [find_one {u_egress.status_sent$*}]
set egress_leaf [[$status_flop findITerm CLK] getNet]
set scan_enable [[$status_flop findITerm SE] getNet]
set egress_center [center [list $status_flop [find_one {u_egress.out_last$*}]]]
set rst_n [reset_tap [output_net [find_one {rst_pipe\[1\]$*}]] $egress_center]

set record_in [open [file join $::env(ECO_BASE) scan_chains.txt]]
set record [split [string trim [read $record_in]] "\n"]
close $record_in
set chain_of [dict create]
foreach line $record {
    foreach name [lrange $line 4 end-1] { dict set chain_of $name [lindex $line 1] }
}

# Chain flops by distance, each with its chain.
set chain_flops [lmap name [dict keys $chain_of] { $block findInst $name }]

set count_flops {}
set count_n {}
set stitched [dict create]
foreach bit {0 1 2} {
    set flop [take_spare sdfh $egress_center]
    lassign [center [list $flop]] flop_x flop_y
    set next ""
    set next_distance 0
    foreach neighbour $chain_flops {
        set name [$neighbour getName]
        if {[dict get $chain_of $name] in [dict values $stitched]} continue
        lassign [center [list $neighbour]] x y
        set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
        if {$next eq "" || $distance < $next_distance} {
            set next $neighbour
            set next_distance $distance
        }
    }
    if {$next eq ""} { error "eco1: no chain left for count$bit" }
    dict set stitched [$next getName] [dict get $chain_of [$next getName]]

    set leaf [[$flop findITerm CLK] getNet]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $egress_leaf
    dict set touched [$leaf getName] $leaf
    dict set touched [$egress_leaf getName] $egress_leaf
    set chain_input [[$next findITerm SI] getNet]
    wire_spare $flop [list SE $scan_enable SI $chain_input] ""
    set output [odb::dbNet_create $block eco1_count${bit}_n]
    [$flop findITerm QN] connect $output
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $output
    dict set touched [$output getName] $output
    lappend count_flops $flop
    lappend count_n $output
    puts [format "eco1: count%d enters chain %d ahead of %s" $bit [dict get $chain_of [$next getName]] [$next getName]]
}
lassign $count_n count0_n count1_n count2_n

# The chain record of the base gains each count flop ahead of its flop.
set record_out [open [file join [file dirname $::env(FLOW_OUT)] scan_chains.txt] w]
foreach line $record {
    foreach flop $count_flops {
        set position [lsearch -exact $line [lindex [dict keys $stitched] [lsearch $count_flops $flop]]]
        if {$position >= 0} {
            set line [lreplace $line 2 2 [expr {[lindex $line 2] + 1}]]
            set line [linsert $line $position [$flop getName]]
        }
    }
    puts $record_out $line
}
close $record_out

# NEXT COUNT
# count0 = !rst & (count0 ^ status_sent)
# count1 = !rst & (count1 ^ (status_sent & count0))
# count2 = !rst & (count2 ^ (status_sent & count0 & count1))
set near_count [center $count_flops]
set sum0 [wire_spare [take_spare xor2 $near_count] [list A $count0_n B $status_sent_n] eco1_count0_sum]
set carry1 [wire_spare [take_spare nor2 $near_count] [list A $status_sent_n B $count0_n] eco1_count1_carry]
set carry2 [wire_spare [take_spare nor3 $near_count] [list A $status_sent_n B $count0_n C $count1_n] eco1_count2_carry]
set sum1 [wire_spare [take_spare xnor2 $near_count] [list A $count1_n B $carry1] eco1_count1_sum]
set sum2 [wire_spare [take_spare xnor2 $near_count] [list A $count2_n B $carry2] eco1_count2_sum]
foreach bit {0 1 2} sum [list $sum0 $sum1 $sum2] {
    set flop [lindex $count_flops $bit]
    set next [wire_spare [take_spare and2 [center [list $flop]]] [list A $rst_n B $sum] eco1_count${bit}_next]
    wire_spare $flop [list D $next] ""
}

# PORT BITS
# out_data[61 + i] = !((held_i | port_reset_n) & word_n) = word | (out_valid & out_last & count_i)
set port_center [center [lmap entry $port_bits { lindex $entry 1 }]]
set not_offered [wire_spare [take_spare or2 $port_center] [list A $out_valid_reg_n B $out_last_n] eco1_not_offered]
foreach entry $port_bits count_net $count_n {
    lassign $entry bit buffer word word_n
    set near [center [list $buffer]]
    set held [wire_spare [take_spare or2 $near] [list A $not_offered B $count_net] "eco1_field_${bit}_n"]
    set new [wire_spare [take_spare oai21 $near] [list A1 $held A2 $port_reset_n B $word_n] "eco1_out_data_$bit"]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $new
    dict set touched [$word getName] $word
}
puts "eco1: spares taken: [lsort $taken]"

# ROUTING
# The touched nets lose their wires and are routed again. M6 and M7 are closed to the new routes, so
# that they and every layer above keep the base's wires; every other net keeps its wires too.
set_global_routing_layer_adjustment M6 1.0
set_global_routing_layer_adjustment M7 1.0
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts [format "eco1: %d nets routed again" [dict size $touched]]
set touched_file [open [file join [file dirname $::env(FLOW_OUT)] eco1_nets.txt] w]
puts $touched_file [join [lsort [dict keys $touched]] "\n"]
close $touched_file

global_route -end_incremental
detailed_route -output_drc [file join $report_dir 8_eco1_drc.rpt] -droute_end_iter 64 -verbose 1
