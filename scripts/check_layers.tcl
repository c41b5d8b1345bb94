read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_def $env(LAYER_INPUT)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

# A via has no layer of its own, so it counts by the upper layer of its cut.
proc via_top {tech_via block_via} {
    if {$tech_via ne "NULL"} {
        return [$tech_via getTopLayer]
    }
    return [$block_via getTopLayer]
}

proc shape_layer {shape} {
    if {[$shape isVia]} {
        return [via_top [$shape getTechVia] [$shape getVia]]
    }
    return [$shape getTechLayer]
}

proc box_layer {box} {
    if {[$box isVia]} {
        return [via_top [$box getTechVia] [$box getBlockVia]]
    }
    return [$box getTechLayer]
}

# signal wires and vias
set routed_nets 0
set shapes_read 0
set high_shapes 0
set high_nets {}
set on_layer {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    set high 0
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        incr shapes_read
        set layer [shape_layer $shape]
        if {$layer ne "NULL"} {
            dict incr on_layer [$layer getName]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal} {
            incr high
        }
    }
    if {$high} {
        incr high_shapes $high
        lappend high_nets [$net getName]
    }
}
result [expr {$shapes_read > 0}] "signal routing read: $shapes_read shapes on $routed_nets nets ([join [lsort -dictionary -stride 2 $on_layer] { }])"
result [expr {$high_shapes == 0}] \
    "signal wires and vias on Metal5 or below ($high_shapes above, on [llength $high_nets] nets: [lrange $high_nets 0 4])"

# signal pins
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
result [expr {[llength $high_pins] == 0}] "signal pins on Metal5 or below ([llength $high_pins] above: [lrange $high_pins 0 4])"

# supply grid, TopMetal2 left to the chip
set top_metal2 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [box_layer $box]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
result [expr {$top_metal2 == 0}] "TopMetal2 left to the chip ($top_metal2 supply shapes on it)"

puts "$failures failed"
exit [expr {$failures > 0}]
