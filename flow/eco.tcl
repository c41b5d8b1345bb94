# ECO on the routed design
# The last setup and hold misses and any clock net over the kit's fanout limit are mended on the
# parasitics that sign-off extracts from the routed layout, at its slow and fast corners. Cells that
# the edits leave alone keep their places, and only the nets whose pins change or whose cells move
# are routed again.
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fences.tcl]

set ::clock_tree_built 1
read_stage route
set reports $env(REPORTS)
set block [block_of]
read_spef -corner slow [file join $env(ECO_PARASITICS) $env(SLOW_RC_CORNER).spef]
read_spef -corner fast [file join $env(ECO_PARASITICS) $env(FAST_RC_CORNER).spef]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use [lsearch -all -inline -not $env(DONT_USE) sg13g2_dlygate*]

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc instance_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc report_slacks {file title} {
    puts $file $title
    foreach {check name} {max setup min hold} {
        puts $file [format "  %-5s worst %7.3f ns, total %9.3f ns" $name \
            [expr {[sta::worst_slack_cmd $check] * 1e9}] [expr {[sta::total_negative_slack_cmd $check] * 1e9}]]
    }
}

set log [open $reports/eco.txt w]
report_slacks $log "before the ECO, sign-off's extraction, worse of slow and fast"

# what stands before the edits
set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [instance_state $inst]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# the reset bypass's path from its pin (flow/eco_reset.tcl)
source [file join [file dirname [info script]] eco_reset.tcl]
reset_bypass_chain u_sample_reset sample_rst_n $log

# clock nets over the fanout limit
# A clock net with more than eight loads gets a copy of its driving buffer beside the loads that move
# to it, so that both halves keep the arrival of the tree's level.
set fanout_limit 8
set clones 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[centre_of [$iterm getInst]]]
        }
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        error "eco: clock net [$net getName] drives [llength $loads] loads and has no buffer to copy"
    }
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input [[$buffer findITerm A] getNet]
    set groups [halve $loads $fanout_limit]
    foreach group [lrange $groups 1 end] {
        set name [$buffer getName]_copy_$clones
        set copy [odb::dbInst_create $block $master $name]
        set copy_net [odb::dbNet_create $block ${name}_net]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm X] connect $copy_net
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink iterm sink_x sink_y
            $iterm disconnect
            $iterm connect $copy_net
            incr x $sink_x
            incr y $sink_y
        }
        $copy setLocation [expr {$x / [llength $group] - [$master getWidth] / 2}] \
            [expr {$y / [llength $group] - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr clones
    }
    puts $log "clock net [$net getName]: [llength $loads] loads split over [llength $groups] buffers"
}
puts $log "clock buffers copied: $clones"

# timing repair, with the scan enable free and the same hold margins as the earlier stages
unset_case_analysis [get_ports $env(SCAN_ENABLE)]
tighten_port_hold 0.05
set srams [get_cells -filter "ref_name == $env(DELAY_MACRO) || ref_name == $env(HISTORY_MACRO)" *]
set_clock_uncertainty -hold 0.15 [get_pins -of_objects $srams -filter "name =~ *CLK"]
# The flow's extraction read 46 ps better than sign-off's on the one path that missed (run 009), so
# setup is repaired to a margin above that.
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -max_passes 5 -repair_tns 100
# SRAM reads that still miss take a later capture clock (flow/eco_skew.tcl)
source [file join [file dirname [info script]] eco_skew.tcl]
capture_skew $block $srams $log
repair_timing -hold -hold_margin 0.03

# Hold cells are weak, and one in front of the history SRAM left its BIST mask pin at 0.7 ns of
# slew against 0.595 (run 016), so slew and capacitance are repaired after them, then hold again.
repair_design
repair_timing -hold -hold_margin 0.03

# Only new and changed cells are legalized: every cell that stands as before is locked meanwhile.
# Cells join a fence only from inside it, because a locked cell that joined one from its edge
# could not be moved in.
settle_fences 0.0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name] && \
            [dict get $before_insts $name] eq [instance_state $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, or whose cells were resized or moved, lose their wires
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [instance_state $inst]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts $log "cells new, changed or moved: [dict size $moved]; nets routed again: $rerouted"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
repair_antennas sg13g2_antennanp -ratio_margin 30
set_thread_count $env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set_case_analysis 0 [get_ports $env(SCAN_ENABLE)]
write_stage eco

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts $log "router violations: $violations"

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $env(BUILD)/eco.spef
read_corner_spef $env(BUILD)/eco.spef
report_slacks $log "after the ECO, the flow's own extraction, worse of slow and fast"
close $log

report_design_area > $reports/eco_area.txt
set file [open $reports/eco_timing.txt w]
puts $file "router violations: $violations"
close $file
report_worst_slack -max -digits 3 >> $reports/eco_timing.txt
report_tns -digits 3 >> $reports/eco_timing.txt
report_worst_slack -min -digits 3 >> $reports/eco_timing.txt
report_clock_skew -digits 3 >> $reports/eco_timing.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $reports/eco_timing.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $reports/eco_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt
check_antennas -report_file $reports/eco_antennas.txt
