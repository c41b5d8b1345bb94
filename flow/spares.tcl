# spare cells
# A late logic fix must be possible with metal changes alone, so groups of spare cells stand on a
# lattice over the standard-cell area: fences, port regions and the SRAM channels' register rows
# included. A group is seven gates (NAND2, NOR2, inverter, buffer, 2-input multiplexer, AOI21, OAI21)
# and two scan flip-flops (sg13g2_sdfrbpq_1 with a reset, sg13g2_sdfbbp_1 with a set and a reset; every
# flip-flop of the kit has a reset pin, and a register without one ties it off). Every input is tied, no
# output is connected, and scan stitching skips them, so that no chain passes through a spare
# flip-flop. Tie cells serve at most eight inputs each, the fanout limit of the kit.
#
# The lattice is a square grid turned by 45 degrees: points twice SPARE_LATTICE apart along a row, rows
# SPARE_LATTICE apart and every other row shifted by half a pitch. Every point of the plane is then
# within SPARE_LATTICE of a lattice point, counted along x and y as a wire runs. A point on a macro
# moves out past the macro's nearest edge, and the floorplan check holds every register within
# SPARE_REACH of a group. The place stage calls add_lattice_spares between its two global placement
# runs and add_channel_spares once the held register rows are set.

set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1}
set spare_flops {sg13g2_sdfrbpq_1 sg13g2_sdfbbp_1}
# inputs that a spare flip-flop ties high, so that it sits defined in reset with its set off
set spare_high_pins {SET_B}

proc spare_row_at {x y} {
    foreach row [[block_of] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return ""
}

# the fence or port region whose boxes hold a point, or NULL
proc spare_fence_at {x y} {
    foreach region [[block_of] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [[block_of] findGroup [$region getName]]
            }
        }
    }
    return "NULL"
}

# the macro whose box, widened by margin, holds a point, or an empty string
proc spare_macro_at {x y margin} {
    foreach inst $::spare_macros {
        set box [$inst getBBox]
        if {$x >= [$box xMin] - $margin && $x < [$box xMax] + $margin && $y >= [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            return $inst
        }
    }
    return ""
}

# ties: a tie cell serves at most 8 inputs of its group
proc spare_tie {name master pin x y fence} {
    set block [block_of]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $pin] connect $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    if {$fence ne "NULL"} {
        $fence addInst $tie
    }
    lappend ::spare_cells $tie
    lappend ::spare_nets $net
    return $net
}

proc add_spare_group {index x y fence} {
    set block [block_of]
    set row [spare_row_at $x $y]
    set row_y [[$row getBBox] yMin]
    set step [[$row getSite] getHeight]
    set cells {}
    set cursor $x
    foreach master [concat $::spare_flops $::spare_gates] {
        if {$master eq [lindex $::spare_gates 0]} {
            # the gates go in the row above the flip-flops
            set cursor $x
            set row_y [expr {$row_y + $step}]
        }
        set name spare_${index}_[string map {sg13g2_ ""} $master]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        if {$fence ne "NULL"} {
            $fence addInst $inst
        }
        incr cursor [[$inst getMaster] getWidth]
        lappend cells $inst
        lappend ::spare_cells $inst
    }
    set low_pins {}
    set high_pins {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] in $::spare_high_pins} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    set ties 0
    foreach {pins master pin} [list $low_pins sg13g2_tielo L_LO $high_pins sg13g2_tiehi L_HI] {
        for {set first 0} {$first < [llength $pins]} {incr first 8} {
            set net [spare_tie spare_${index}_tie$ties $master $pin $cursor $row_y $fence]
            incr cursor [[[ord::get_db] findMaster $master] getWidth]
            incr ties
            foreach iterm [lrange $pins $first [expr {$first + 7}]] {
                $iterm connect $net
            }
        }
    }
}

set spare_cells {}
set spare_nets {}
set spare_groups 0

# the lattice's groups
# They are added between the two global placement runs and held while the second one runs, so that
# the logic settles around them, and legalizing then sets them on their rows with the rest. Added
# after placement, they had pushed logic out of the dense front end and AHB regions at legalizing, and
# the route stage's repair then overflowed (run 022). A lattice point in a delay-line channel that lies in the band of the held register rows
# (HELD_ROWS rows under the SRAM) moves below it.
proc add_lattice_spares {} {
    global env spare_groups
    set block [block_of]
    set core [$block getCoreArea]
    set reach [dbu $env(SPARE_LATTICE)]
    set pitch [expr {2 * $reach}]
    set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
    set ::spare_macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set held_bands {}
    foreach sram [instances_of_master $env(DELAY_MACRO)] {
        set box [$sram getBBox]
        set top [expr {[$box yMin] - [dbu $env(MACRO_HALO)]}]
        lappend held_bands [list [$box xMin] [expr {$top - $env(HELD_ROWS) * $row_step}] [$box xMax] $top]
    }

    # The lattice starts at the core's lower left corner. A row that ends more than half a pitch
    # short of the core's east edge gets a point at the edge, and a last row runs along the north
    # edge, so that the edges are covered as the inside is.
    set row_ys {}
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $reach} {
        lappend row_ys $y
    }
    if {[lindex $row_ys end] + $reach / 2 < [$core yMax]} {
        lappend row_ys [expr {[$core yMax] - 2 * $row_step}]
    }
    set points {}
    set row_index 0
    foreach y $row_ys {
        set shift [expr {($row_index % 2) * $reach}]
        incr row_index
        set xs {}
        for {set x [expr {[$core xMin] + $shift}]} {$x < [$core xMax]} {incr x $pitch} {
            lappend xs $x
        }
        if {[lindex $xs end] + $reach < [$core xMax]} {
            lappend xs [expr {[$core xMax] - [dbu 60]}]
        }
        foreach x $xs {
            lappend points [list $x $y]
        }
    }

    set margin [dbu [expr {2 * $env(MACRO_HALO)}]]
    set width [dbu 60]
    set placed 0
    foreach point $points {
        lassign $point at_x at_y
        # a point on an SRAM or its keep-out moves out past the nearest edge
        set macro [spare_macro_at $at_x $at_y $margin]
        if {$macro ne ""} {
            set box [$macro getBBox]
            set moves [list \
                [list [expr {$at_x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin - $width}] $at_y] \
                [list [expr {[$box xMax] + $margin - $at_x}] [expr {[$box xMax] + $margin}] $at_y] \
                [list [expr {$at_y - [$box yMin] + $margin}] $at_x [expr {[$box yMin] - $margin - 2 * $row_step}]] \
                [list [expr {[$box yMax] + $margin - $at_y}] $at_x [expr {[$box yMax] + $margin}]]]
            foreach move [lsort -integer -index 0 $moves] {
                lassign $move distance new_x new_y
                if {[spare_row_at $new_x $new_y] ne "" && [spare_macro_at $new_x $new_y $margin] eq ""} {
                    set at_x $new_x
                    set at_y $new_y
                    break
                }
            }
        }
        # below the held register rows of a channel
        foreach band $held_bands {
            lassign $band x0 y0 x1 y1
            if {$at_x + $width > $x0 && $at_x < $x1 && $at_y + 2 * $row_step > $y0 && $at_y < $y1} {
                set at_y [expr {$y0 - 2 * $row_step}]
            }
        }
        # the group's two rows and its width must lie on rows; at a row's end it moves back along it
        set row [spare_row_at $at_x $at_y]
        if {$row eq "" || [spare_macro_at $at_x $at_y $margin] ne ""} {
            continue
        }
        set at_x [expr {min($at_x, [[$row getBBox] xMax] - $width)}]
        if {[spare_row_at $at_x $at_y] eq "" || [spare_row_at [expr {$at_x + $width - 1}] [expr {$at_y + $row_step}]] eq ""} {
            continue
        }
        set row [spare_row_at $at_x $at_y]
        set at_x [expr {[[$row getBBox] xMin] + (($at_x - [[$row getBBox] xMin]) / [[$row getSite] getWidth]) * [[$row getSite] getWidth]}]
        add_spare_group $spare_groups $at_x [[$row getBBox] yMin] [spare_fence_at $at_x $at_y]
        incr spare_groups
        incr placed
    }
    foreach inst $::spare_cells {
        $inst setPlacementStatus FIRM
    }
    puts "spares: $placed lattice groups, held through the second global placement"
}

# the channels' groups
# Each channel's register rows get three groups of their own, at a sixth, a half and five sixths of
# the SRAM's width, in the two rows under its held registers, once those are set.
proc add_channel_spares {held_rows} {
    global env spare_groups
    set block [block_of]
    set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
    set placed 0
    foreach sram [instances_of_master $env(DELAY_MACRO)] {
        set box [$sram getBBox]
        set held_bottom [expr {[$box yMin] - [dbu $env(MACRO_HALO)] - [dict get $held_rows $sram] * $row_step}]
        foreach share {1 3 5} {
            set at_x [expr {[$box xMin] + [$box dx] * $share / 6 - [dbu 30]}]
            set at_y [expr {$held_bottom - 2 * $row_step}]
            set row [spare_row_at $at_x $at_y]
            if {$row eq ""} {
                error "spares: no row under the held registers of [$sram getName]"
            }
            set at_x [expr {[[$row getBBox] xMin] + (($at_x - [[$row getBBox] xMin]) / [[$row getSite] getWidth]) * [[$row getSite] getWidth]}]
            add_spare_group $spare_groups $at_x [[$row getBBox] yMin] [spare_fence_at $at_x $at_y]
            incr spare_groups
            incr placed
        }
    }
    foreach inst $::spare_cells {
        $inst setDoNotTouch 1
    }
    foreach net $::spare_nets {
        $net setDoNotTouch 1
    }
    set area 0.0
    foreach inst $::spare_cells {
        set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
    puts [format "spares: %d channel groups; %d groups of %d cells, %d cells, %.0f um2, lattice of %.0f um" \
        $placed $spare_groups [expr {[llength $::spare_cells] / max(1, $spare_groups)}] [llength $::spare_cells] \
        $area $env(SPARE_LATTICE)]
}
