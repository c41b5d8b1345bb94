# Repair and tree cells join no fence, so one that lands inside a fence is added to it, or the legalizer
# would move it out to the fence's edge. A buffer or inverter that repair moved out of its fence leaves
# it, or the legalizer would pull it back to the edge, away from the cells that it drives.
# The 10 um gaps between the fences fill up with tree and repair cells, and the legalizer then moved
# the overflow some 400 um, past the next fence. A free cell within reach of two fences joins one of
# them instead.
# the fence among the candidates that holds most cells on the nets that inst drives, or on its
# input nets where it drives none of them, or fallback on a tie
proc fence_of_neighbours {inst candidates fallback} {
    foreach side {output input} {
        set counts [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {($side eq "output") != [$iterm isOutputSignal]} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set group [[$other getInst] getGroup]
                if {$group ne "NULL" && $group in $candidates} {
                    dict incr counts $group
                }
            }
        }
        if {[dict size $counts]} {
            break
        }
    }
    set best $fallback
    set most 0
    dict for {group count} $counts {
        if {$count > $most} {
            set most $count
            set best $group
        }
    }
    if {[dict exists $counts $fallback] && [dict get $counts $fallback] == $most} {
        return $fallback
    }
    return $best
}

proc settle_fences {{reach 20.0}} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set group [$block findGroup [$region getName]]
        foreach box [$region getBoundaries] {
            dict lappend fences $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set joined 0
    set released 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set home "NULL"
        dict for {group boxes} $fences {
            foreach fence $boxes {
                lassign $fence x0 y0 x1 y1
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    set home $group
                    break
                }
            }
            if {$home ne "NULL"} {
                break
            }
        }
        set group [$inst getGroup]
        if {$group eq "NULL" && $home eq "NULL"} {
            set nearest [dbu $reach]
            set near {}
            dict for {candidate boxes} $fences {
                foreach fence $boxes {
                    lassign $fence x0 y0 x1 y1
                    set gap [expr {max($x0 - $x, $x - $x1, $y0 - $y, $y - $y1)}]
                    if {$gap < [dbu $reach]} {
                        lappend near $candidate
                    }
                    if {$gap < $nearest} {
                        set nearest $gap
                        set home $candidate
                    }
                }
            }
            # A cell in the gap between two fences joins the one that holds most of the cells on its
            # nets. A leaf buffer of the estimator's registers joined the record file's fence, whose
            # edge was nearer, and was legalized 270 um from them (run 018).
            # A cell by one fence's edge, with open rows beside it, stays free.
            if {[llength [lsort -unique $near]] > 1} {
                set home [fence_of_neighbours $inst [lsort -unique $near] $home]
            } else {
                set home "NULL"
            }
        }
        if {$group eq "NULL" && $home ne "NULL"} {
            $home addInst $inst
            incr joined
        } elseif {$group ne "NULL" && $group ne $home && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            $group removeInst $inst
            incr released
            if {$home ne "NULL"} {
                $home addInst $inst
            }
        }
    }
    puts "fences: $joined cells joined, $released buffers left their fence"
}
