set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fences.tcl]

read_stage place
set reports $env(REPORTS)
set block [block_of]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# delay cells are kept out of synthesis and placement, but hold repair at the SRAM inputs takes them
set_dont_use [lsearch -all -inline -not $env(DONT_USE) sg13g2_dlygate*]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}


# sram clock pins
# The SRAM read needs the macro clock about 0.4 ns ahead of its capture registers. The clock pins are
# taken off the clock before the tree is built, so that the tree does not balance them, and hung
# on an early point of the finished tree afterwards.
set srams [concat [instances_of_master $env(DELAY_MACRO)] [instances_of_master $env(HISTORY_MACRO)]]
set sram_clock_pins {A_CLK A_BIST_CLK}
foreach sram $srams {
    foreach pin $sram_clock_pins {
        set iterm [$sram findITerm $pin]
        if {[[$iterm getNet] getName] ne "sample_clk"} {
            error "[$sram getName]/$pin is not on sample_clk"
        }
        $iterm disconnect
    }
}

# clock trees
# The kit's fanout limit of 8 holds on clock nets too. The skew bound keeps the tree from spending
# skew on data paths, since the port budgets count from the mean register arrival.
# The BIST's clock gates take their enables from its sequencer, which the placer puts at the east
# end, and clock registers by the SRAMs and the bist pins, up to 3 mm away: the gate of the command
# registers by the west pins clocked them 0.8 ns after the mean arrival, and sign-off's port skew
# check failed (run 030). Each such gate is set at the centre of the registers that it clocks; its
# enable, which changes only between BIST commands, takes the long wire instead.
foreach gate [instances_named {^u_bist\..*gate\.u_cell$}] {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [centre_of [$iterm getInst]]
        }
    }
    if {![llength $sinks]} {
        error "cts: [$gate getName] clocks nothing"
    }
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$x / [llength $sinks] - [$master getWidth] / 2}] \
        [expr {$y / [llength $sinks] - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    set group [$gate getGroup]
    if {$group ne "NULL"} {
        $group removeInst $gate
    }
    puts "cts: [$gate getName] set among its [llength $sinks] registers"
}

# Registers that the fences take in are legalized before the tree is built, because one that
# joined the estimator after the tree was moved 465 um from its leaf buffer (run 010).
settle_fences
detailed_placement

# The placer closes every region that holds cells to all other cells, so with the port regions in
# place the tree builder set the root buffers of the report FIFO entries' gated clocks 1.0 to 1.4 mm
# from their loads, outside the band along the south edge, which the output and AHB regions close
# whole; an entry's registers were clocked 1.7 ns after the mean, and sign-off's port skew check
# failed (run 022). Moving those buffers among their loads afterwards left the AHB slave's registers
# 0.66 ns late. The port regions are taken away while the tree is built, as in the second global
# placement, and come back with their units; the buffers that stand in them then join them.
set port_regions {}
foreach region [$block getRegions] {
    if {[$region getRegionType] ne "INCLUSIVE"} {
        continue
    }
    set group [$block findGroup [$region getName]]
    lappend port_regions [list [$region getName] \
        [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }] \
        [lmap inst [$group getInsts] { $inst getName }]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
foreach port_region $port_regions {
    lassign $port_region name boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        set inst [$block findInst $member]
        if {$inst ne "NULL"} {
            $group addInst $inst
        }
    }
}

# Leaf buffers stand among their registers. The tree builder's own legalizing keeps its buffers out
# of the fences, and a leaf buffer of the estimator's bind registers then joined the record file's
# fence and stood 330 um from its registers, whose clock pins reached 161 ps (run 019). A leaf buffer
# farther than 50 um from the centre of its loads is set there, and joins the fence that holds it.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [[output_of $inst] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [centre_of [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [centre_of $inst] x0 y0
    if {hypot($x - $x0, $y - $y0) > [dbu 50.0]} {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        incr moved
    }
}
puts "clock leaves: $moved buffers set among their registers"
set ::clock_tree_built 1
read_sdc $env(SDC)
estimate_parasitics -placement

# scan enable tree
# Placement repair strung the scan enable through some 2,600 buffers and inverter pairs, up to 25 deep.
# They are taken out and the 15,000 SCE pins get a tree by halving, 8 loads a buffer, as the reset trees do.
# The tree is built after the clock trees, because the tree builder moves clock gates to their
# registers: a gate that moved 2 mm after its scan enable leaf was built broke the slew limit.
set root [$block findNet $env(SCAN_ENABLE)]
set nets [list [list $root 0]]
set repeaters {}
set sinks {}
while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master -> kind]} {
            lappend repeaters $inst
            lappend nets [list [[output_of $inst] getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        } elseif {[[$iterm getMTerm] getName] ne "SCE"} {
            error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName], which is no scan pin"
        } elseif {$inverted} {
            error "scan enable reaches [$inst getName]/SCE inverted"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
foreach inst $repeaters {
    set net [[output_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable: [llength $repeaters] repeaters removed, [llength $sinks] pins"

# Leaves are grouped by fence, and beside the SRAM columns by the channel between two macros, so
# that no leaf net runs round a macro.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc leaf_bucket {inst macros} {
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return [$group getName]
    }
    lassign [centre_of $inst] x y
    set above 0
    set column 0
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 - [dbu 200] && $x <= $x1 + [dbu 200]} {
            set column $x0
            if {$y0 > $y} {
                incr above
            }
        }
    }
    return "$column $above"
}

set sinks [lmap iterm $sinks { list $iterm {*}[centre_of [$iterm getInst]] }]
set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_nets {}
set level 0
while {1} {
    if {[llength $sinks] <= 8} {
        foreach sink $sinks {
            [lindex $sink 0] connect $root
        }
        break
    }
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, 3)}]]]
    set buckets {}
    foreach sink $sinks {
        set bucket [expr {$level ? "" : [leaf_bucket [[lindex $sink 0] getInst] $macros]}]
        dict lappend buckets $bucket $sink
    }
    set next {}
    set index 0
    foreach bucket [dict values $buckets] {
        foreach group [halve $bucket 8 [expr {$level ? 0 : [dbu 200]}]] {
            set net [odb::dbNet_create $block scan_enable_${level}_$index]
            set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
            set x 0
            set y 0
            set groups {}
            foreach sink $group {
                lassign $sink iterm sink_x sink_y
                $iterm connect $net
                incr x $sink_x
                incr y $sink_y
                lappend groups [[$iterm getInst] getGroup]
            }
            [$buffer findITerm X] connect $net
            $buffer setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
                [expr {$y / [llength $group] - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
                [lindex $groups 0] addInst $buffer
            }
            lappend tree_nets [$net getName]
            lappend next [list [$buffer findITerm A] {*}[centre_of $buffer]]
            incr index
        }
    }
    set sinks $next
    incr level
}
set_dont_touch [get_nets $tree_nets]
puts "scan enable: $level levels of buffers"

# clock arrival at a pin, midway between early and late, at the slow corner
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(sample_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising sample_clk arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# registers that capture an SRAM's read data or launch its inputs
proc sram_registers {sram} {
    set name [$sram getName]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name !~ *CLK"]
    set cells {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        lappend cells [get_name [get_property $pin instance]]
    }
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        lappend cells [get_name [get_property $pin instance]]
    }
    set clocks {}
    foreach cell [lsort -unique $cells] {
        set clock [get_pins -quiet $cell/CLK]
        if {[llength $clock]} {
            lappend clocks [get_full_name $clock]
        }
    }
    return $clocks
}

# Points of the sample_clk tree in front of any clock gate, with their arrival: {net x y arrival}.
# Only nets reached through an even number of inverters are kept.
proc tree_points {} {
    set points {}
    set nets [list [list [[block_of] findNet sample_clk] 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind]} {
                continue
            }
            set output [output_of $inst]
            set polarity [expr {$kind eq "inv" ? !$inverted : $inverted}]
            lappend nets [list [$output getNet] $polarity]
            if {!$polarity} {
                lappend points [list [$output getNet] {*}[centre_of $inst] \
                    [clock_arrival [$inst getName]/[[$output getMTerm] getName]]]
            }
        }
    }
    return $points
}

set lead_target 0.4
set points [tree_points]
set sram_buffer [[ord::get_db] findMaster sg13g2_buf_4]
# With the fence members legalized before the tree, points within 800 um of banks 0 and 1 gave
# leads of only 0.19 and 0.11 ns (run 011), so the search reaches 1,600 um.
set reach [dbu 1600]

proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The tree point whose arrival lies nearest a wanted one, within reach of an SRAM's clock pin.
# A point that already drives eight loads is passed over, since the kit's fanout limit holds there
# too: a leaf of eight registers with an SRAM buffer on it drove nine (run 009).
proc candidate_points {points sram wanted count} {
    lassign [[$sram findITerm A_CLK] getAvgXY] ok pin_x pin_y
    set scored {}
    foreach point $points {
        lassign $point net x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $::reach || [loads_of $net] >= 8} {
            continue
        }
        lappend scored [list [expr {abs($arrival - $wanted) + 0.2 * $distance / $::reach}] $net $arrival]
    }
    if {![llength $scored]} {
        error "no point of the sample_clk tree within reach of [$sram getName]"
    }
    lmap item [lrange [lsort -real -index 0 $scored] 0 [expr {$count - 1}]] { lrange $item 1 2 }
}

proc nearest_point {points sram wanted} {
    lindex [candidate_points $points $sram $wanted 1] 0
}

# Each SRAM gets a buffer under its clock pins, fed from the tree point whose arrival gives the lead.
# The first choice counts 0.15 ns for the buffer and its wire, and later rounds correct the choice by
# the lead measured.
set sram_clocks {}
foreach sram $srams {
    set name [$sram getName]
    set clocks [sram_registers $sram]
    set target [expr {[mean [lmap pin $clocks { clock_arrival $pin }]] - $lead_target}]
    lassign [nearest_point $points $sram [expr {$target - 0.15}]] net arrival
    lassign [[$sram findITerm A_CLK] getAvgXY] ok pin_x pin_y
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock_buffer]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $clock_net
    foreach pin $sram_clock_pins {
        [$sram findITerm $pin] connect $clock_net
    }
    $buffer setLocation [expr {$pin_x - [$sram_buffer getWidth] / 2}] [expr {$pin_y - [dbu 12]}]
    $buffer setPlacementStatus PLACED
    dict set sram_clocks $name [list $clocks $buffer $arrival]
}

proc lead_of {name sram_clocks} {
    lassign [dict get $sram_clocks $name] clocks
    set registers [mean [lmap pin $clocks { clock_arrival $pin }]]
    set macro [clock_arrival $name/A_CLK]
    list $registers $macro [expr {$registers - $macro}]
}

# Each SRAM whose lead is off is tried on the six points nearest the arrival that it wants, and
# keeps the one whose measured lead comes closest. A far point's wire delays the SRAM's clock by more
# than the point's arrival shows: corrected by arrival alone, banks 6 and 7 ended 0.36 and 0.40 ns
# late in one pass (run 016).
foreach sram $srams {
    set name [$sram getName]
    lassign [dict get $sram_clocks $name] clocks buffer arrival
    estimate_parasitics -placement
    lassign [lead_of $name $sram_clocks] registers macro lead
    if {abs($lead - $lead_target) <= 0.05} {
        continue
    }
    set input [$buffer findITerm A]
    set best [list [expr {abs($lead - $lead_target)}] [$input getNet] $arrival $lead]
    foreach candidate [candidate_points $points $sram [expr {$arrival + $lead - $lead_target}] 6] {
        lassign $candidate net next
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        lassign [lead_of $name $sram_clocks] registers macro trial
        if {abs($trial - $lead_target) < [lindex $best 0]} {
            set best [list [expr {abs($trial - $lead_target)}] $net $next $trial]
        }
    }
    $input disconnect
    $input connect [lindex $best 1]
    dict set sram_clocks $name [list $clocks $buffer [lindex $best 2]]
    puts [format "sram clock %s: lead %.3f ns, %.3f before" $name [lindex $best 3] $lead]
}
estimate_parasitics -placement

foreach sram $srams {
    set name [$sram getName]
    lassign [lead_of $name $sram_clocks] registers macro lead
    puts [format "%-34s %9.3f %9.3f %7.3f" $name $registers $macro $lead]
}
set sram_nets [lmap sram $srams { list [$sram getName]_clock }]
set_dont_touch [get_nets $sram_nets]
set_dont_touch [get_cells [lmap name $sram_nets { list ${name}_buffer }]]

# timing repair
# The scan enable is left free while hold is repaired, so that the stitched chains get their hold
# cells too, since the shift mode holds it high.
unset_case_analysis [get_ports $env(SCAN_ENABLE)]
tighten_port_hold 0.05

# Hold into the SRAMs is repaired with 0.1 ns more margin than elsewhere, as a clock uncertainty on
# their clock pins, because their hold needs are large and vary with the lead.
set sram_clock_pins [get_pins [lmap sram $srams { list [$sram getName]/A_CLK [$sram getName]/A_BIST_CLK }]]
set_clock_uncertainty -hold 0.15 $sram_clock_pins
report_worst_slack -max -digits 3
repair_timing -setup -max_passes 10 -repair_tns 100
report_worst_slack -max -digits 3
repair_timing -hold -hold_margin 0.03
report_worst_slack -min -digits 3

settle_fences
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# legalizing moves cells off the repair's places, so a short second round follows
repair_timing -setup -max_passes 5 -repair_tns 100
repair_timing -hold -hold_margin 0.03
settle_fences
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 [get_ports $env(SCAN_ENABLE)]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_stage cts

# reports
proc worst_path_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

set file [open $reports/cts_sram.txt w]
puts $file [format "%-34s %9s %9s %7s %10s %10s" sram registers macro lead read_slack hold_slack]
foreach sram $srams {
    set name [$sram getName]
    lassign [lead_of $name $sram_clocks] registers macro lead
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name !~ *CLK"]
    puts $file [format "%-34s %9.3f %9.3f %7.3f %10s %10s" $name $registers $macro $lead \
        [worst_path_slack -from [get_cells $name] -path_delay max] \
        [worst_path_slack -to $inputs -path_delay min]]
}
puts $file "\nworse of the slow and fast corners, 5% derate, placement parasitics, 0.1 ns extra hold uncertainty on the SRAM clock pins"
close $file

report_design_area > $reports/cts_area.txt
set file [open $reports/cts_timing.txt w]
close $file
report_worst_slack -max -digits 3 >> $reports/cts_timing.txt
report_tns -digits 3 >> $reports/cts_timing.txt
report_worst_slack -min -digits 3 >> $reports/cts_timing.txt
report_clock_latency -digits 3 >> $reports/cts_timing.txt
report_clock_skew -digits 3 >> $reports/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $reports/cts_timing.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $reports/cts_timing.txt
report_checks -path_delay max -digits 3 -format full_clock_expanded >> $reports/cts_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
