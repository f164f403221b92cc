set block [ord::get_db_block]

if {$::env(SCAN_STEP) eq "swap"} {
    # FLOP SWAP
    # Each plain flop becomes the scan flop of the same drive and threshold. SDFH has the pins of
    # DFFHQN plus SE and SI, and the same D to QN function. The database cannot swap masters whose
    # pins differ, so a new instance takes over the nets and the name.
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive tag]} continue
        set name [$inst getName]
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag] "${name}__scan"]
        foreach term {CLK D QN} {
            set net [[$inst findITerm $term] getNet]
            if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        $flop rename $name
        incr swapped
    }
    global_connect
    puts "scan: $swapped flops swapped"
    return
}

# CHAIN STITCHING
# Flops are dealt out by x into sixteen strips of equal count. Each chain climbs the west half of its
# strip and comes down the east half, so it starts and ends at its own pair of pins on the south
# edge. SDFH has QN only, so every hop inverts the shifted data.
set chain_count 16
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

set chain_file [open [file join [file dirname $::env(FLOW_OUT)] scan_chains.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $strip 0 $half-1]] \
                      [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set names {}
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]__qn"]
            $output connect $previous
        }
        lappend names [$inst getName]
    }

    # The RTL ties the scan outputs low. Once the port sits on the chain, its tie cell drives nothing
    # and goes with its net.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach term [$tied getITerms] {
            if {[$term isInputSignal]} { incr loads }
        }
        if {$loads == 0} {
            foreach term [$tied getITerms] { odb::dbInst_destroy [$term getInst] }
            odb::dbNet_destroy $tied
        }
    }
    puts $chain_file "chain $chain [llength $names] scan_in\[$chain\] $names scan_out\[$chain\]"
}
close $chain_file
puts "scan: $total flops in $chain_count chains"
