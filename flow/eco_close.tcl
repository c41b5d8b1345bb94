# timing closure of ECO 1 on the patched, routed database
# As the base's repair stage, on the parasitics that sign-off extracts from the patch stage's
# routed layout, at its slow and fast corners, with one difference: every cell of the start
# database is held, neither resized nor moved, so that only the cells that ECO 1 added change.
# The patch stage lists those cells. Only the nets whose pins change or whose cells move are routed
# again.
set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
read_stage route
# the tools' settings for the ECO's repairs, where the make names them
if {[info exists env(ECO_REPAIR_SETTINGS)]} {
    source $env(ECO_REPAIR_SETTINGS)
}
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
report_slacks $log "before the repair, sign-off's extraction, worse of slow and fast"

set added [dict create]
set file [open $env(ECO_CELLS)]
foreach name [split [read $file] \n] {
    if {$name ne ""} {
        dict set added $name 1
    }
}
close $file

# One round of repair: setup, hold, slew and capacitance, then legalizing of the changed cells
# with every other cell locked, and routing of the nets that changed. Cells of the start are held
# throughout; cells added by the patch stage or an earlier round may change.
proc repair_round {round {edits ""}} {
    global block added log env reports
    set before_insts [dict create]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set before_insts $name [instance_state $inst]
        if {![dict exists $added $name] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set before_nets [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set before_nets [$net getName] [net_pins $net]
        }
    }
    set held_nets [hold_nets [reset_tree_nets $block]]
    puts $log "round $round: cells held [llength $held], cells that may change [dict size $added], reset tree nets held [llength $held_nets]"

    global_route -start_incremental
    if {$edits ne ""} {
        $edits
    }

    repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN) -max_passes 10 -repair_tns 100
    repair_timing -hold -hold_margin 0.03
    repair_design
    repair_timing -hold -hold_margin 0.03

    # Only the changed cells and the repair's new ones are legalized; every other cell is locked.
    # The repair shifts the neighbours of a cell that it makes larger, so a cell of the start that
    # it shifted goes back to its place first.
    settle_fences 0.0
    set locked {}
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_insts $name] && ![dict exists $added $name] && \
                [dict get $before_insts $name] ne [instance_state $inst]} {
            lassign [dict get $before_insts $name] master x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            incr restored
        }
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts $name] && \
                (![dict exists $added $name] || [dict get $before_insts $name] eq [instance_state $inst])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts $log "round $round: cells of the start that the repair had shifted, put back: $restored"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach net $held_nets {
        $net setDoNotTouch 0
    }

    # nets whose pins changed, or whose cells were resized or moved, lose their wires
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [instance_state $inst]} {
            dict set moved $name 1
        }
        if {![dict exists $before_insts $name]} {
            dict set added $name 1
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
    puts $log "round $round: cells new, changed or moved [dict size $moved]; nets routed again $rerouted"

    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    # The diodes' legalization would shift cells of the start by a site or two, so those are locked.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas sg13g2_antennanp -ratio_margin 30
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {![dict exists $before_insts [$inst getName]]} {
            dict set added [$inst getName] 1
        }
    }
    set_thread_count $env(ROUTE_THREADS)
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# The first round works on sign-off's extraction of the patch stage's routes. The post-route repair
# can only size where it cannot buffer, and the first try ended 9 ps short on one comparator, so a
# second round works on the flow's own extraction of the first round's routes, which read 20 ps
# worse than sign-off's on that path.
# timing repair, with the scan enable free and the same hold margins as the base's stages
unset_case_analysis [get_ports $env(SCAN_ENABLE)]
tighten_port_hold 0.05
set srams [get_cells -filter "ref_name == $env(DELAY_MACRO) || ref_name == $env(HISTORY_MACRO)" *]
set_clock_uncertainty -hold 0.15 [get_pins -of_objects $srams -filter "name =~ *CLK"]
repair_round 1
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $env(BUILD)/eco.spef
read_corner_spef $env(BUILD)/eco.spef
report_slacks $log "after round 1, the flow's own extraction, worse of slow and fast"

# Useful skew for what round 1 left: a register that ECO 1 added and that still misses setup takes
# its clock through a buffer of its own, if the paths that it launches have the slack to give. The
# new registers hang on the nearest leaf of their clock, which can be some 0.3 ns earlier than the
# gated leaves of the registers that launch into them.
proc skew_late_registers {} {
    global block added log
    # drive 4: a buffer of drive 2 on the register's clock pin left 160 to 190 ps of slew at the
    # typical corner, against the limit of 150 ps
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set count 0
    foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set pin [get_property $path endpoint]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [$block findInst [stored_name [get_name $cell]]]
        if {$inst eq "NULL" || ![dict exists $added [$inst getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set launched [find_timing_paths -from $cell -path_delay max]
        set out_slack [expr {[llength $launched] ? [get_property [lindex $launched 0] slack] : 1.0}]
        # a buffer and its wire delay the clock by about 0.1 ns at the slow corner
        if {$out_slack < 0.25} {
            puts $log [format "useful skew: %s misses by %.3f ns, but its own paths have only %.3f ns" [get_full_name $pin] [expr {-$slack}] $out_slack]
            continue
        }
        set name [stored_name "[$inst getName]_eco1_skew"]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set leaf [$clock getNet]
        [$buffer findITerm A] connect $leaf
        $clock disconnect
        $clock connect $net
        [$buffer findITerm X] connect $net
        set box [$inst getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        dict set added [$buffer getName] 1
        incr count
        puts $log [format "useful skew: %s misses by %.3f ns; its clock goes through %s" [get_full_name $pin] [expr {-$slack}] $name]
    }
    puts $log "useful skew: $count clock buffers"
}
repair_round 2 skew_late_registers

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
report_slacks $log "after the repair, the flow's own extraction, worse of slow and fast"
close $log

# the reports that the base's repair stage writes, which the routed check reads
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
