set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(GRT_DEF)
set_thread_count $::env(PICTURE_THREADS)

# ROUTING SETTINGS
# The global route database of the stage cannot be read here, so the placement it leaves is routed
# again, with the layers and capacity adjustment that the stage's own script sets.
set stage_file [open $::env(ROUTE_SCRIPT)]
set stage [read $stage_file]
close $stage_file
foreach command {set_routing_layers set_global_routing_layer_adjustment} {
    if {![regexp -line "^\\s*($command .*)$" $stage -> line]} {
        error "$::env(ROUTE_SCRIPT) has no $command"
    }
    puts "pictures: $line"
    eval $line
}
set held_back [lindex $line end]

# GLOBAL ROUTE
global_route -verbose

# USAGE AND CAPACITY PER GCELL
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers $layer
    }
}
set x_edges [concat [$grid getGridX] [$die xMax]]
set y_edges [concat [$grid getGridY] [$die yMax]]

set out [open $::env(CONGESTION_DUMP) w]
puts $out "# written by flow/pictures/congestion.tcl"
puts $out "units [$block getDefUnits]"
puts $out "held_back $held_back"
puts $out "layers [lmap layer $layers {$layer getName}]"
for {set x 0} {$x < [llength $x_edges] - 1} {incr x} {
    for {set y 0} {$y < [llength $y_edges] - 1} {incr y} {
        set row [list [lindex $x_edges $x] [lindex $y_edges $y] [lindex $x_edges $x+1] [lindex $y_edges $y+1]]
        foreach layer $layers {
            lappend row [$grid getUsage $layer $x $y] [$grid getCapacity $layer $x $y]
        }
        puts $out $row
    }
}
close $out
