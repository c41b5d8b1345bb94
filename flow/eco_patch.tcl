# functional ECO on the final database of the frozen design
# The plan that flow/eco_cones.py writes adds the changed logic's cells and reconnects the changed
# registers. Spare gates stand in for new gates of their kind where one lies near, the logic that
# no longer drives anything is swept, and only the new cells are legalized. New registers are scan
# flip-flops, stitched into the chains once placed. The nets whose pins changed are routed again,
# and every other wire stays.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_stitch.tcl]

set ::clock_tree_built 1
read_db $env(ECO_START_DB)
# the tools' settings for the ECO's repairs, where the make names them
if {[info exists env(ECO_REPAIR_SETTINGS)]} {
    source $env(ECO_REPAIR_SETTINGS)
}
read_sdc $env(SDC)
source $::layer_rc_file
set block [block_of]
set reports $env(REPORTS)
set log [open $reports/eco_patch.txt w]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set removed_fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fillers} {
        odb::dbInst_destroy $inst
        incr removed_fill
    }
}
puts $log "fill cells taken out: $removed_fill"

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
    puts $file [format "  setup worst %7.3f ns, total %9.3f ns" \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
}

proc is_register {master} {
    regexp {^sg13g2_(s?df|dl|slgcp|lgcp|sighold)} [$master getName]
}

proc is_kept {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [is_register $master] || [string match spare_* [$inst getName]] ||
          [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]] || [$inst isDoNotTouch]}
}

proc loads_of {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

proc is_dead {inst} {
    if {[is_kept $inst]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [loads_of $net] > 0} {
                return 0
            }
        }
    }
    return 1
}

# what stands before the edits
set before_insts [dict create]
set already_dead [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [instance_state $inst]
    if {[is_dead $inst]} {
        dict set already_dead [$inst getName] 1
    }
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}
puts $log "cells that drove nothing before the edits: [dict size $already_dead]"

global_route -start_incremental

# Reset and tree nets are don't-touch, which bars any edit of their pins, so the mark is lifted
# for the edit and set again afterwards.
set untouched {}
proc free_net {net} {
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::untouched [$net getName]
    }
}

proc pin_disconnect {iterm} {
    free_net [$iterm getNet]
    $iterm disconnect
}

proc pin_connect {iterm net} {
    free_net $net
    $iterm connect $net
}

# plan
set new_cells {}
set renamed 0
set removed_registers {}
set deferred {}
set pin_edits {}
set output_edits {}

proc eco_cell {name master connections} {
    lappend ::new_cells [list $name $master $connections 0]
}

proc eco_register {name master connections} {
    lappend ::new_cells [list $name $master $connections 1]
}

proc eco_pin {inst pin ref} {
    lappend ::pin_edits [list $inst $pin $ref]
}

proc eco_output {port ref} {
    lappend ::output_edits [list $port $ref]
}

proc eco_remove {inst} {
    lappend ::removed_registers $inst
}

proc eco_rename {old new} {
    set inst [$::block findInst $old]
    if {$inst eq "NULL"} {
        error "eco_patch: no register $old to rename"
    }
    $inst rename [stored_name $new]
    incr ::renamed
}

source $env(ECO_PLAN)

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [stored_name $name]]
    }
    return $net
}

# the net that a reference names, or "" where it waits for the cell's place
proc resolve {ref} {
    set kind [lindex $ref 0]
    switch -- $kind {
        new {
            return [net_named [lindex $ref 1]]
        }
        driver {
            lassign $ref kind name pin fallback
            set inst [$::block findInst $name]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [net_named "${name}_$pin"]
                    pin_connect $iterm $net
                }
                return $net
            }
            set net [$::block findNet $fallback]
            if {$net eq "NULL"} {
                error "eco_patch: neither $name nor net $fallback stands"
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $ref 1]]
            set net [$bterm getNet]
            # an input's own net drives only its port buffer
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
            if {[llength $loads] == 1 && [regexp {^sg13g2_buf} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        open {
            return "NULL"
        }
        default {
            return ""
        }
    }
}

set created {}
set pending {}
set driven {}
# every new register is a scan flip-flop, stitched once it is placed
set scan_registers {}
foreach cell $new_cells {
    lassign $cell name master_name connections register
    set scan [expr {$register && [dict exists $scan_twins $master_name]}]
    if {$scan} {
        set master_name [dict get $scan_twins $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_patch: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master [stored_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: $name already stands"
    }
    lappend created $inst
    if {$scan} {
        lappend scan_registers $inst
        lappend pending [list $inst SCE {scan_enable}]
    }
    foreach {pin ref} $connections {
        set net [resolve $ref]
        if {$net eq ""} {
            lappend pending [list $inst $pin $ref]
        } elseif {$net ne "NULL"} {
            pin_connect [$inst findITerm $pin] $net
            if {[lindex $ref 0] eq "driver"} {
                lappend driven [list $inst $pin]
            }
        }
    }
}

foreach edit $pin_edits {
    lassign $edit name pin ref
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no cell $name to reconnect"
    }
    set iterm [$inst findITerm $pin]
    set net [resolve $ref]
    if {$net eq ""} {
        pin_disconnect $iterm
        lappend pending [list $inst $pin $ref]
    } else {
        pin_disconnect $iterm
        if {$net ne "NULL"} {
            pin_connect $iterm $net
            if {[lindex $ref 0] eq "driver"} {
                lappend driven [list $inst $pin]
            }
        }
    }
}

foreach edit $output_edits {
    lassign $edit port ref
    set bterm [$block findBTerm $port]
    set net [resolve $ref]
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
        pin_disconnect $iterm
        pin_connect $iterm $net
    } else {
        error "eco_patch: output $port has no port buffer"
    }
}

# places of the new cells: the mean of the cells that drive them and that they drive
set located [dict create]
foreach inst $created {
    dict set located $inst ""
}
proc place_of {inst} {
    if {[dict exists $::located $inst]} {
        return [dict get $::located $inst]
    }
    return [centre_of $inst]
}
for {set pass 0} {$pass < 100} {incr pass} {
    set open 0
    set progress 0
    foreach inst $created {
        if {[dict get $located $inst] ne ""} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set others [lmap other [$net getITerms] { if {[$other isInputSignal]} { set other } else { continue } }]
            } else {
                set others [lmap other [$net getITerms] { if {[$other isOutputSignal]} { set other } else { continue } }]
            }
            foreach other $others {
                set place [place_of [$other getInst]]
                if {$place ne ""} {
                    lassign $place other_x other_y
                    incr x $other_x
                    incr y $other_y
                    incr count
                }
            }
            if {[$iterm isInputSignal] && [llength $others] == 0 && [llength [$net getBTerms]]} {
                set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            dict set located $inst [list [expr {$x / $count}] [expr {$y / $count}]]
            incr progress
        } else {
            incr open
        }
    }
    if {!$open || !$progress} {
        break
    }
}
if {$open} {
    error "eco_patch: $open new cells have no placed neighbour"
}

# The first places take the mean of the neighbours placed so far, so a chain of new cells bunches
# at one end. Each new cell is then drawn to every cell and port that it shares a net with, each
# net weighted by one over its other pins, with standing cells and ports held, until the places
# settle: a cone between distant registers then lies along the line between them. Clock and reset
# pins, and nets wider than a cluster, draw a cell only towards their driver.
proc refine_places {sweeps} {
    set links [dict create]
    foreach inst $::created {
        set list {}
        if {[info exists ::anchored] && [dict exists $::anchored $inst]} {
            dict set links $inst $list
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {CLK RESET_B SET_B}} {
                continue
            }
            set others [lmap other [$net getITerms] { if {[$other getInst] eq $inst} { continue } else { set other } }]
            set pins [expr {[llength $others] + [llength [$net getBTerms]]}]
            if {$pins == 0} {
                continue
            }
            if {$pins > 16} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [$driver getInst] ne $inst} {
                    lappend list [list inst [$driver getInst]] [expr {1.0 / $pins}]
                }
                continue
            }
            set weight [expr {1.0 / $pins}]
            foreach other $others {
                lappend list [list inst [$other getInst]] $weight
            }
            foreach bterm [$net getBTerms] {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend list [list port [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $weight
            }
        }
        dict set links $inst $list
    }
    set last_shift 0
    for {set sweep 0} {$sweep < $sweeps} {incr sweep} {
        set shift 0
        foreach inst $::created {
            set sum_x 0.0
            set sum_y 0.0
            set sum_weight 0.0
            foreach {other weight} [dict get $links $inst] {
                if {[lindex $other 0] eq "port"} {
                    lassign $other - other_x other_y
                } else {
                    set place [place_of [lindex $other 1]]
                    if {$place eq ""} {
                        continue
                    }
                    lassign $place other_x other_y
                }
                set sum_x [expr {$sum_x + $weight * $other_x}]
                set sum_y [expr {$sum_y + $weight * $other_y}]
                set sum_weight [expr {$sum_weight + $weight}]
            }
            if {$sum_weight == 0} {
                continue
            }
            lassign [place_of $inst] x y
            set new_x [expr {round($sum_x / $sum_weight)}]
            set new_y [expr {round($sum_y / $sum_weight)}]
            set shift [expr {max($shift, abs($new_x - $x) + abs($new_y - $y))}]
            dict set ::located $inst [list $new_x $new_y]
        }
        set last_shift $shift
    }
    return $last_shift
}
puts $log [format "first places refined: largest shift in the last sweep %.1f um" [microns [refine_places 40]]]

# A reused net that repair has buffered since synthesis is taken from the buffer nearest the new
# load. At the root of the reset tree, a new load in the BIST corner had slowed every recovery path
# by 0.25 ns.
proc buffered_copies {net} {
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $nets} {
                lappend nets $output
                lappend queue $output
            }
        }
    }
    return $nets
}

proc driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [place_of [$driver getInst]]
}

set retargeted 0
foreach item $driven {
    lassign $item inst pin
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    lassign [place_of $inst] x y
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
        set place [driver_place $copy]
        if {$place eq ""} {
            continue
        }
        lassign $place copy_x copy_y
        set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best ne $net} {
        pin_disconnect $iterm
        pin_connect $iterm $best
        incr retargeted
    }
}

# tie cells for constant inputs, beside their loads
set ties 0
foreach item $pending {
    lassign $item inst pin ref
    if {[lindex $ref 0] ne "tie"} {
        continue
    }
    lassign [place_of $inst] x y
    set iterm [$inst findITerm $pin]
    lassign $ref kind master_name tie_pin
    # the net is named apart from its cell, which sign-off's extraction needs
    set name "[$inst getName]_${pin}_tie"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] [stored_name $name]]
    set net [odb::dbNet_create $block [stored_name ${name}_net]]
    pin_connect [$tie findITerm $tie_pin] $net
    pin_connect $iterm $net
    lappend created $tie
    dict set located $tie [list $x $y]
    incr ties
}

# A spare gate stands in for a new gate of its kind only where it lies within the ECO's own reach
# of that gate's place, since a spare is the weakest size and the detour to it is wire on the path.
set spare_reach [dbu $env(ECO_SPARE_REACH)]
set spares [dict create]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
    if {$output ne "" && [$output getNet] eq "NULL"} {
        dict lappend spares $master [list $inst {*}[centre_of $inst]]
    }
}
set used_spares {}
set kept_created {}
foreach inst $created {
    set master [[$inst getMaster] getName]
    if {[is_register [$inst getMaster]] || ![dict exists $spares $master]} {
        lappend kept_created $inst
        continue
    }
    lassign [place_of $inst] x y
    set best ""
    set best_distance $spare_reach
    set index 0
    foreach candidate [dict get $spares $master] {
        lassign $candidate spare spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance && $spare ni $used_spares} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend kept_created $inst
        continue
    }
    $best setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set spare_iterm [$best findITerm [[$iterm getMTerm] getName]]
        pin_disconnect $spare_iterm
        pin_disconnect $iterm
        pin_connect $spare_iterm $net
    }
    lappend used_spares $best
    dict unset located $inst
    odb::dbInst_destroy $inst
}
set created $kept_created
puts $log [format "places refined round the spares used: largest shift in the last sweep %.1f um" [microns [refine_places 20]]]

# registers that the changed RTL lacks; a scan flop's chain is closed round it
foreach name $removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no register $name to remove"
    }
    set scan_in [$inst findITerm SCD]
    set output [$inst findITerm Q]
    if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [$output getNet] ne "NULL"} {
        foreach iterm [[$output getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                pin_disconnect $iterm
                pin_connect $iterm [$scan_in getNet]
            }
        }
    }
    odb::dbInst_destroy $inst
}

# logic that no longer drives anything
set swept 0
set sweep_names {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        if {![dict exists $already_dead [$inst getName]] && [is_dead $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
        lappend sweep_names [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
        foreach net $nets {
            # antenna diodes on a net with no other pins go with it
            set rest [$net getITerms]
            if {[llength [$net getBTerms]] == 0 && [llength [lmap iterm $rest {
                    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { continue } else { set iterm } }]] == 0} {
                foreach iterm $rest {
                    odb::dbInst_destroy [$iterm getInst]
                    incr swept
                }
                odb::dbNet_destroy $net
            }
        }
    }
}
set file [open $reports/eco_swept.txt w]
puts $file [join [lsort $sweep_names] \n]
close $file

puts $log "registers renamed: $renamed"
puts $log "registers removed: [llength $removed_registers]"
puts $log "new loads moved from a buffered net's root to a buffer near them: $retargeted"
puts $log "spare gates used: [llength $used_spares]"
puts $log "cells swept: $swept"

# Only the new cells are legalized, from the places found above. Cells join a fence only from
# inside it.
foreach inst $created {
    set master [$inst getMaster]
    lassign [place_of $inst] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
settle_fences 0.0
# A new cell of a unit that a fence does not hold stays out of that fence: the binder's crowd
# windows, placed between the front end and the binder, took the estimator's fence, whose rows then
# had no gap as wide as a scan flip-flop (35 sites) left for 22 of its new registers. The front
# end's fence is full where its correlator's registers sit, beside the history SRAM, and its new
# cells were legalized up to 1,120 um away inside it or, kept out of it, up to 815 um away. In the
# pair test's fence just below, a band under the history SRAM, they left 10,400 tracks of global
# overflow. Its gates join the estimator's fence below that, which had 113,000 free sites, and its
# registers the pair test's, whose rows hold 1,738 gaps as wide as a scan flip-flop against the
# estimator's 371, which the estimator's own new registers need.
set fence_units [dict create]
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {[dict exists $before_insts [$inst getName]]} {
            dict set fence_units [$group getName] [lindex [split [$inst getName] .] 0] 1
        }
    }
}
set estimator_group [$block findGroup estimator]
set pair_test_group [$block findGroup pair_test]
set freed_cells 0
set front_cells 0
foreach inst $created {
    set group [$inst getGroup]
    set name [$inst getName]
    if {[string match u_front.* $name]} {
        if {$group ne "NULL"} {
            $group removeInst $inst
        }
        if {[is_register [$inst getMaster]]} {
            $pair_test_group addInst $inst
        } else {
            $estimator_group addInst $inst
        }
        incr front_cells
    } elseif {$group ne "NULL" && [string first . $name] > 0
              && ![dict exists $fence_units [$group getName] [lindex [split $name .] 0]]} {
        $group removeInst $inst
        incr freed_cells
    }
}
puts $log "new cells of the front end placed in the estimator's fence, their registers in the pair test's: $front_cells"
puts $log "new cells kept out of fences that do not hold their unit: $freed_cells"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The new registers are legalized first, with the new gates unplaced, so that the gates do not
# take the few gaps as wide as a scan flip-flop: the front end's fence had 374 of them before the
# ECO, and 48 of its 88 new registers found none after the gates (1,565 of them in the front end).
# The other units' new gates come next and the front end's last, so that the front end's gates,
# which fill the estimator's fence, do not push the estimator's own gates away from their cones.
set gates {}
set front_gates {}
foreach inst $created {
    if {![is_register [$inst getMaster]]} {
        if {[string match u_front.* [$inst getName]]} {
            lappend front_gates $inst
        } else {
            lappend gates $inst
        }
        $inst setPlacementStatus UNPLACED
    }
}
detailed_placement
foreach inst $created {
    if {[is_register [$inst getMaster]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The gates' places were found with the registers at theirs, which legalizing moved by up to a few
# hundred microns: the front end's registers went up into the pair test's band, and its gates
# stayed 300 to 450 um below them. The gates are drawn again to the legalized registers.
set register_places [dict create]
set anchored [dict create]
foreach inst $created {
    if {[is_register [$inst getMaster]]} {
        dict set register_places $inst [place_of $inst]
        dict set anchored $inst 1
        dict set located $inst [centre_of $inst]
    }
}
puts $log [format "gates refined round the legalized registers: largest shift in the last sweep %.1f um" \
    [microns [refine_places 40]]]
foreach inst [concat $gates $front_gates] {
    set master [$inst getMaster]
    lassign [place_of $inst] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
foreach inst $gates {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $gates {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# The front end's new gates are legalized with four sites of padding on each side: without it they
# lay packed under the history SRAM, where the global route of a try with the residual check ended
# 5,774 tracks over, against none in the lower half of the core. With two sites it ended 4,117 and
# 4,277 tracks over in two tries, with four 2,384 and 3,752, and the slow corner gained 0.5 ns.
foreach inst $front_gates {
    $inst setPlacementStatus PLACED
}
set padded [get_cells [lmap inst $front_gates { string map {[ \\[ ] \\]} [$inst getName] }]]
puts $log "front end's new gates padded in legalizing: [llength $padded] of [llength $front_gates]"
set_placement_padding -instances $padded -left 4 -right 4
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moves {}
foreach inst $created {
    if {[dict exists $register_places $inst]} {
        lassign [dict get $register_places $inst] x y
    } else {
        lassign [place_of $inst] x y
    }
    lassign [centre_of $inst] placed_x placed_y
    lappend moves [list [expr {abs($placed_x - $x) + abs($placed_y - $y)}] [$inst getName] [[$inst getMaster] getName]]
}
set moves [lsort -integer -decreasing -index 0 $moves]
puts $log [format "largest move of a new cell in legalizing: %.1f um" [microns [lindex $moves 0 0]]]
foreach move [lrange $moves 0 4] {
    puts $log [format "  %.1f um %s (%s)" [microns [lindex $move 0]] [lindex $move 1] [lindex $move 2]]
}

# The leaves of the clock, reset and scan-enable trees are chosen from the legalized places, since
# legalizing moves a new register by up to a few hundred microns. Leaf copies and tie cells are
# then legalized in turn, with every other cell locked.
foreach inst $created {
    dict set located $inst [centre_of $inst]
}
set legalized [llength $created]
# scan-enable pins of the start's registers and clock gates, by grid square of 100 um
set scan_enable_grid [dict create]
foreach name [dict keys $before_insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [centre_of $inst] x y
    dict lappend scan_enable_grid [list [expr {$x / [dbu 100]}] [expr {$y / [dbu 100]}]] $inst $x $y [$iterm getNet]
}
proc scan_enable_pins_near {x y} {
    set column [expr {$x / [dbu 100]}]
    set row [expr {$y / [dbu 100]}]
    for {set reach 1} {$reach < 64} {incr reach} {
        set found {}
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {[dict exists $::scan_enable_grid $key]} {
                    lappend found {*}[dict get $::scan_enable_grid $key]
                }
            }
        }
        if {[llength $found]} {
            break
        }
    }
    if {![llength $found]} {
        error "eco_patch: no scan-enable pin near [microns $x] [microns $y]"
    }
    # one more ring, for the leaves with room a little further out
    incr reach
    set found {}
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {[dict exists $::scan_enable_grid $key]} {
                lappend found {*}[dict get $::scan_enable_grid $key]
            }
        }
    }
    return $found
}

# clock, reset and scan-enable connections, by place
set fanout_limit 8
foreach item $pending {
    lassign $item inst pin ref
    lassign [place_of $inst] x y
    set iterm [$inst findITerm $pin]
    switch -- [lindex $ref 0] {
        sibling {
            # A register is taken before a clock gate: a gate's clock pin hangs on the level
            # above the leaves, and a flop put there was clocked 1 ns before its neighbours.
            # Clock and reset pins take the nearest leaf with room, if one lies within 100 um more
            # than the nearest: a copy of a full leaf loads the level above it. The reset copies
            # had slowed the recovery paths of the lanes by 0.1 ns, and a clock copy for a single
            # register, on a branch buffer of drive 2, made base paths launched below it miss.
            set best ""
            set best_distance 0
            if {$pin in {RESET_B SET_B CLK}} {
                set nearest ""
                foreach {other other_pin} [lindex $ref 1] {
                    set other_inst [$block findInst $other]
                    if {$other_inst eq "NULL" || [[$other_inst findITerm $other_pin] getNet] eq "NULL"} {
                        continue
                    }
                    if {$pin eq "CLK" && [regexp {lgcp} [[$other_inst getMaster] getName]]} {
                        continue
                    }
                    lassign [centre_of $other_inst] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$nearest eq "" || $distance < $nearest} {
                        set nearest $distance
                    }
                }
                if {$nearest ne ""} {
                    foreach {other other_pin} [lindex $ref 1] {
                        set other_inst [$block findInst $other]
                        if {$other_inst eq "NULL"} {
                            continue
                        }
                        if {$pin eq "CLK" && [regexp {lgcp} [[$other_inst getMaster] getName]]} {
                            continue
                        }
                        set net [[$other_inst findITerm $other_pin] getNet]
                        if {$net eq "NULL" || [loads_of $net] >= $fanout_limit} {
                            continue
                        }
                        lassign [centre_of $other_inst] other_x other_y
                        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                        if {$distance <= $nearest + [dbu 100] && ($best eq "" || $distance < $best_distance)} {
                            set best $net
                            set best_distance $distance
                        }
                    }
                }
            }
            foreach gates {0 1} {
                if {$best ne ""} {
                    break
                }
                foreach {other other_pin} [lindex $ref 1] {
                    set other_inst [$block findInst $other]
                    if {$other_inst eq "NULL"} {
                        continue
                    }
                    if {[regexp {lgcp} [[$other_inst getMaster] getName]] != $gates} {
                        continue
                    }
                    set net [[$other_inst findITerm $other_pin] getNet]
                    if {$net eq "NULL"} {
                        continue
                    }
                    lassign [centre_of $other_inst] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
                if {$best ne ""} {
                    break
                }
            }
            if {$best eq ""} {
                set best [resolve [lindex $ref 2]]
            }
            pin_connect $iterm $best
        }
        scan_enable {
            # the nearest leaf of the scan-enable tree with room, within 100 um more than the
            # nearest leaf, else the nearest, which is then split
            set best ""
            set best_distance 0
            set nearest ""
            foreach {other other_x other_y net} [scan_enable_pins_near $x $y] {
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                    set nearest [list $distance $net]
                }
            }
            foreach {other other_x other_y net} [scan_enable_pins_near $x $y] {
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {[loads_of $net] < $fanout_limit && $distance <= [lindex $nearest 0] + [dbu 100] && \
                        ($best eq "" || $distance < $best_distance)} {
                    set best $net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                set best [lindex $nearest 1]
            }
            pin_connect $iterm $best
        }
        tie {
            # made before the spares were chosen
        }
        default {
            error "eco_patch: reference $ref"
        }
    }
}

# A tree leaf that took new loads past the kit's fanout limit is split: its buffer or inverter is
# copied beside each group of new loads, on the same input, and the level above is split in turn.
set copies 0
set anchored [dict create]
proc split_net {net} {
    if {[loads_of $net] <= $::fanout_limit} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {![regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]]} {
        error "eco_patch: net [$net getName] drives [loads_of $net] loads from [$master getName], which cannot be copied"
    }
    set input [[$source findITerm A] getNet]
    set output_pin [[$driver getMTerm] getName]
    # The start's sinks stay on their buffer, so that its tree keeps its shape, and the new sinks
    # go to copies.
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $::before_insts [[$iterm getInst] getName]]} {
            lappend sinks [list $iterm {*}[place_of [$iterm getInst]]]
        }
    }
    if {![llength $sinks]} {
        error "eco_patch: net [$net getName] drives [loads_of $net] loads of the start, over the fanout limit"
    }
    # Copies keep their leaf's drive and take groups of up to eight sinks as they come. Copies of
    # drive 4, and copies over groups held within 200 um, loaded the level above them, and the
    # detector's path into peak_y, which the base meets, lost 0.5 to 1 ns under it.
    set copy_master $master
    foreach group [halve $sinks $::fanout_limit] {
        set name [stored_name "[$source getName]_eco1_$::copies"]
        set copy [odb::dbInst_create $::block $copy_master $name]
        set copy_net [odb::dbNet_create $::block ${name}_net]
        $copy_net setSigType [$net getSigType]
        if {[$net getName] in $::untouched} {
            lappend ::untouched [$copy_net getName]
        }
        pin_connect [$copy findITerm A] $input
        pin_connect [$copy findITerm $output_pin] $copy_net
        set x 0
        set y 0
        foreach sink $group {
            lassign $sink iterm sink_x sink_y
            pin_disconnect $iterm
            pin_connect $iterm $copy_net
            incr x $sink_x
            incr y $sink_y
        }
        dict set ::located $copy [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        dict set ::anchored $copy 1
        lappend ::created $copy
        incr ::copies
    }
    split_net $input
}

foreach item $pending {
    lassign $item inst pin ref
    if {[lindex $ref 0] in {sibling scan_enable}} {
        split_net [[$inst findITerm $pin] getNet]
    }
}
puts $log "tree buffers copied for new loads: $copies"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst [lrange $created $legalized end] {
    set master [$inst getMaster]
    lassign [place_of $inst] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
settle_fences 0.0
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts $log "cells added: [llength $created] (tie cells among them: $ties)"

# new registers into the chains of their domains
lassign [stitch_registers $block $scan_registers $env(ECO_CHAIN_MARGIN) $log] inserted longest
puts $log [format "registers stitched: %d, longest new link %.1f um" [llength $inserted] [microns $longest]]
set file [open $reports/eco_scan_links.txt w]
puts $file [join {register chain from to link_um} \t]
foreach link $inserted {
    lassign $link inst from to port length
    puts $file [join [list [$inst getName] $port [$from getName] [$to getName] [format %.1f [microns $length]]] \t]
}
close $file
set file [open $reports/scan_chains.txt w]
chain_report $file [walk_chains $block]
close $file

# Clock and reset tree nets get their don't-touch mark back, copies included.
foreach name [lsort -unique $untouched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 1
    }
}

# The new logic is repaired before routing, on the placement's estimate: long new wires get
# buffers and slow new cells larger sizes. Standing cells, tree nets and nets whose pins did not
# change are held, so nothing of the start moves or changes size. Setup is repaired to a margin
# that covers the estimate's distance from sign-off's extraction of the routed new logic (0.27 ns
# on the worst path of the engines' squarer in the first try with this repair).
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $before_insts [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_pins $net]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set held_nets [concat $held_nets [hold_nets [reset_tree_nets $block]]]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before $inst [instance_state $inst]
}
# Recovery paths read up to 0.2 ns worse on the placement's estimate of the routed reset trees than
# on sign-off's extraction, and the trees are held, so the repair would stop on them: it works on
# data paths alone, and the ECO level's repair times recovery on sign-off's extraction.
set sta_recovery_removal_checks_enabled 0
estimate_parasitics -placement
report_slacks $log "new logic on the placement's estimate, slow corner, data paths, before its repair"
# The repairs use the flow's cells less the weakest inverter and buffer, and buffer new wires over
# 500 um: on sign-off's extraction of a try with the residual check, the worst path ran through
# three inverters of drive 1 that this repair had put on wires of 0.19 to 0.25 pF, 1.4 to 1.8 ns each.
set_dont_use [concat $env(DONT_USE) sg13g2_inv_1 sg13g2_buf_1]
repair_design -max_wire_length 500
# Hold is the repair stage's, on sign-off's extraction at the fast corner, so it is not timed here:
# the setup repair is taken back when it costs hold slack, and in the first tries with the residual
# check it was taken back twice, at -0.229 and -0.265 ns, for a miss of 0.25 ns on the estimate at
# the scan input of a history capture register that no edit touched, which hold repair first could
# not mend, leaving the new logic at -5.886 ns.
set_false_path -hold -from [all_clocks] -to [all_clocks]
repair_timing -setup -setup_margin $env(ECO_PATCH_MARGIN) -max_passes 10 -repair_tns 100
# The repair shifts the neighbours of a cell that it makes larger. A cell of the start goes back
# to its place, and the cells that the repair added or changed are legalized round it.
set repaired {}
set locked {}
set restored 0
foreach inst [$block getInsts] {
    if {![dict exists $placed_before $inst]} {
        lappend repaired $inst
        continue
    }
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [dict get $before_insts $name] ne [instance_state $inst]} {
        lassign [dict get $before_insts $name] master x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ([dict exists $before_insts $name] || \
            [dict get $placed_before $inst] eq [instance_state $inst])} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts $log "cells of the start that the repair had shifted, put back: $restored"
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
estimate_parasitics -placement
report_slacks $log "new logic on the placement's estimate, slow corner, data paths, after its repair"
set sta_recovery_removal_checks_enabled 1
puts $log "cells added by that repair: [llength $repaired]"

# nets whose pins changed lose their wires
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
puts $log "nets routed again: $rerouted"

file delete $reports/eco_patch_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/eco_patch_congestion.rpt

# tracks over capacity on the incremental global routes, all and over the record file
proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set record_boxes {}
foreach box [[$block findRegion records] getBoundaries] {
    lappend record_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set overflow 0
set record_overflow 0
set worst_overflow 0
if {[file exists $reports/eco_patch_congestion.rpt]} {
    set file [open $reports/eco_patch_congestion.rpt]
    foreach line [split [read $file] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            set pending $tracks
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            incr overflow $pending
            set worst_overflow [expr {max($worst_overflow, $pending)}]
            if {[inside $record_boxes [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
                incr record_overflow $pending
            }
        }
    }
    close $file
}
set file [open $reports/route_overflow.txt w]
puts $file "global-route overflow over the record file: $record_overflow tracks"
puts $file "global-route overflow: $overflow tracks, at most $worst_overflow on one gcell edge"
close $file
puts $log "global-route overflow: $overflow tracks, $record_overflow over the record file"
# The diodes' legalization would shift cells of the start by a site or two, so those are locked.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_insts [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_antennas sg13g2_antennanp -ratio_margin 30
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set_thread_count $env(ROUTE_THREADS)
detailed_route -output_drc $reports/eco_patch_drc.rpt -verbose 1
write_stage route
write_def $env(BUILD)/route.def

# the cells that ECO 1 added, which the ECO level's repair may change
set file [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before_insts [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        puts $file [$inst getName]
    }
}
close $file

set violations 0
if {[file exists $reports/eco_patch_drc.rpt]} {
    set file [open $reports/eco_patch_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts $log "router violations: $violations"
close $log
set file [open $reports/eco_patch_timing.txt w]
puts $file "router violations: $violations"
close $file
check_antennas -report_file $reports/eco_patch_antennas.txt
