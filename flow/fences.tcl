# Repair and tree cells join no fence, so one that lands inside a fence is added to it, or the legalizer
# would move it out to the fence's edge. A buffer or inverter that repair moved out of its fence leaves
# it, or the legalizer would pull it back to the edge, away from the cells that it drives.
# The 10 um gaps between the fences fill up with tree and repair cells, and the legalizer then moved
# the overflow some 400 um, past the next fence. A free cell within reach of a fence joins the
# nearest one instead.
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
            dict for {candidate boxes} $fences {
                foreach fence $boxes {
                    lassign $fence x0 y0 x1 y1
                    set gap [expr {max($x0 - $x, $x - $x1, $y0 - $y, $y - $y1)}]
                    if {$gap < $nearest} {
                        set nearest $gap
                        set home $candidate
                    }
                }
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
