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

# CLOCK-GATE DOMAINS
# A flop belongs to the clock gate that drives its clock pin, or to the root for the ungated clock. A
# scan hop between domains sees the skew between their branches, which hold repair then pays for
# with buffers, so the chains keep each domain's flops together.
proc clock_domain {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return root }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return root }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return root
}

set domains [dict create]
# Spare flops stay off the chains until a change takes them.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend domains [clock_domain [$inst findITerm CLK]] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOP ORDER
# The core is cut by x into 32 strips, each as wide as half a chain's share of the flops. Within a
# domain the strips are walked from west to east, up the even ones and down the odd ones. Domains
# follow each other from west to east by their mean x.
set chain_count 16
set strip_count [expr {2 * $chain_count}]
set core [$block getCoreArea]
set strip_width [expr {[$core dx] / double($strip_count)}]
set total 0
set placed_domains {}
dict for {domain members} $domains {
    set sum 0
    foreach entry $members { incr sum [lindex $entry 1] }
    lappend placed_domains [list $domain [expr {$sum / [llength $members]}]]
    incr total [llength $members]
}
set flops {}
foreach entry [lsort -integer -index 1 $placed_domains] {
    set strips [dict create]
    foreach member [dict get $domains [lindex $entry 0]] {
        set strip [expr {min($strip_count - 1, int(([lindex $member 1] - [$core xMin]) / $strip_width))}]
        dict lappend strips $strip $member
    }
    foreach strip [lsort -integer [dict keys $strips]] {
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend flops {*}[lsort -integer $direction -index 2 [dict get $strips $strip]]
    }
    puts [format "scan: domain %s, %d flops in %d strips" [lindex $entry 0] \
        [llength [dict get $domains [lindex $entry 0]]] [dict size $strips]]
}

# CHAINS
# The order is cut into sixteen runs of equal count. Chain k takes the run whose mean x is k-th from
# the west, which puts it nearest its own pair of pins on the south edge. SDFH has QN only, so every
# hop inverts the shifted data.
set runs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set run [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set sum 0
    foreach entry $run { incr sum [lindex $entry 1] }
    lappend runs [list $run [expr {$sum / [llength $run]}]]
}
set runs [lsort -integer -index 1 $runs]

set chain_file [open [file join [file dirname $::env(FLOW_OUT)] scan_stitched.txt] w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $runs $chain 0]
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
