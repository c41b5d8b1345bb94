# port logic regions
# The placer put the front end, the output stage and the AHB slave on one side of the core or the other
# after small changes of the netlist or the fences, and the overflow moved with them (runs 016 and 019).
# Each now has an inclusive region by its pins, sized from its own cells: its cells must stay inside,
# and other cells may still use the room that they leave, so the regions starve nothing around them.
#
# The band under the lanes and the record file holds the output stage over the sample_out pins at the
# east end, and the AHB slave with its FIFO and the registers that it reads over the ahb pins west of
# it. The input stage and the detector front end take the rest of the band at the west end, where the
# sample_in pins are, with the corner under the west delay-line column. That corner holds about half of
# their cells, so the region goes on north along the data flow, up the corridor beside the west column
# to the detector's place beside the history SRAM, whose pair test takes its results.

proc region_insts {patterns} {
    set insts {}
    foreach pattern $patterns {
        foreach inst [instances_named $pattern] {
            if {![[$inst getMaster] isBlock]} {
                lappend insts $inst
            }
        }
    }
    if {![llength $insts]} {
        error "regions: no cell matches $patterns"
    }
    return $insts
}

proc make_region {name boxes insts} {
    set region [odb::dbRegion_create [block_of] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 - $x0 < 1.0 || $y1 - $y0 < 1.0} {
            error "regions: empty box $box in $name"
        }
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %-12s %6d cells %10.0f um2 of cells %10.0f um2 of boxes, density %.3f" \
        $name [llength $insts] [cell_area $insts] [box_area $boxes] [expr {[cell_area $insts] / [box_area $boxes]}]]
}

proc pin_span {pattern} {
    set xs {}
    foreach bterm [[block_of] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    if {![llength $xs]} {
        error "regions: no pin matches $pattern"
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

proc fence_boxes {name} {
    set region [[block_of] findRegion $name]
    if {$region eq "NULL"} {
        error "regions: no fence $name"
    }
    lmap box [$region getBoundaries] {
        list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }
}

proc on_grid {x} {
    expr {round($x / 0.48) * 0.48}
}

set core [[block_of] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set density $env(PORT_REGION_DENSITY)

# the band's top is the lowest edge of the lanes and the record file
set band_top $core_top
foreach fence {records lanes_west lanes_east} {
    foreach box [fence_boxes $fence] {
        set band_top [expr {min($band_top, [lindex $box 1])}]
    }
}
set band_height [expr {$band_top - $core_bottom}]

# output stage with the sum tree that feeds it, from the first sample_out pin to the east end of the
# band, or further west if its area needs it. Left free, the sum tree went into the corridor beside the
# east column (run 021).
set output [region_insts {{^u_output\.} {^u_sum\.}}]
lassign [pin_span sample_out_*] out_first out_last
set width [expr {[cell_area $output] / $density / $band_height}]
set output_left [on_grid [expr {min($out_first, $core_right - $width)}]]
make_region port_output [list [list $output_left $core_bottom $core_right $band_top]] $output

# AHB slave, report FIFO and the registers that the slave reads, west of the output stage
set ahb [region_insts {{^u_ahb\.} {^u_report_fifo\.} {^u_record_read\.} {^u_cdc_config\.} \
    {^u_overflow_count\.} {^u_order_count\.} {^u_lost_count\.}}]
lassign [pin_span ahb_*] ahb_first ahb_last
set width [expr {[cell_area $ahb] / $density / $band_height}]
set ahb_left [on_grid [expr {min($ahb_first, $output_left - $width)}]]
make_region port_ahb [list [list $ahb_left $core_bottom $output_left $band_top]] $ahb

set west_banks {}
set history [lindex [instances_of_master $env(HISTORY_MACRO)] 0]
foreach bank [instances_of_master $env(DELAY_MACRO)] {
    if {[[$bank getBBox] xMax] < [[$history getBBox] xMin]} {
        lappend west_banks $bank
    }
}
set column_bottom [microns [tcl::mathfunc::min {*}[lmap bank $west_banks { [$bank getBBox] yMin }]]]
set under_column [expr {$column_bottom - $env(MACRO_CHANNEL)}]

# input stage and detector front end
# The samples enter at the west end of the band, and the detector's results go to the pair test under
# the history SRAM. The region takes the corner under the west column from the core edge to the west
# lanes' box, with that column's lowest channel, which opens south onto the corner, below the
# HELD_ROWS rows that its SRAM's capture and launch registers need; the band west of the AHB
# slave; the corridor beside the west column, a gap away from the channels' held rows, which may reach
# a few um past their SRAM; and the areas on both sides of the history SRAM above the pair test.
set front [region_insts {{^u_input\.} {^u_front\.}}]
set column_right [microns [tcl::mathfunc::max {*}[lmap bank $west_banks { [$bank getBBox] xMax }]]]
set row_height [microns [[[lindex [[block_of] getRows] 0] getSite] getHeight]]
set corner_top [expr {$column_bottom - $env(MACRO_HALO) - $env(HELD_ROWS) * $row_height}]
set corner_top [expr {$core_bottom + floor(($corner_top - $core_bottom) / $row_height) * $row_height}]
set corner_right $ahb_left
foreach box [fence_boxes lanes_west] {
    lassign $box x0 y0 x1 y1
    if {$y1 > $band_top + 1.0 && $x0 < $corner_right} {
        set corner_right [expr {$x0 - $env(REGION_GAP)}]
    }
}
set history_box [$history getBBox]
set pair_test_top [lindex [lindex [fence_boxes pair_test] 0] 3]
set corridor_left [expr {$column_right + $env(MACRO_HALO) + $env(REGION_GAP)}]
set corridor_right [expr {$column_right + $env(MACRO_HALO) + $env(COLUMN_CORRIDOR)}]
set east_left $core_right
foreach bank [instances_of_master $env(DELAY_MACRO)] {
    if {[[$bank getBBox] xMin] > [$history_box xMax]} {
        set east_left [expr {min($east_left, [microns [[$bank getBBox] xMin]])}]
    }
}
set boxes [list \
    [list $core_left $core_bottom $corner_right $under_column] \
    [list $corner_right $core_bottom $ahb_left $band_top] \
    [list $core_left $under_column $column_right $corner_top] \
    [list $corridor_left $under_column $corridor_right $pair_test_top] \
    [list $corridor_left $pair_test_top [expr {[microns [$history_box xMin]] - $env(MACRO_HALO)}] $core_top] \
    [list [expr {[microns [$history_box xMax]] + $env(MACRO_HALO)}] $pair_test_top [expr {$east_left - $env(MACRO_HALO)}] $core_top]]
make_region front_end $boxes $front
