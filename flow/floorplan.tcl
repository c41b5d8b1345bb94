source [file join [file dirname [info script]] common.tcl]

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $env(BUILD)/synth.v
link_design $env(DESIGN)
read_sdc $env(SDC)
source $layer_rc_file

# outline, a 2:1 die with the long edge south
set margin $env(CORE_MARGIN)
set die_width [expr {$env(CORE_WIDTH) + 2 * $margin}]
set die_height [expr {$die_width / 2.0}]
initialize_floorplan -site $env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

make_tracks Metal1 -x_pitch 0.48 -y_pitch 0.42
make_tracks Metal2 -x_pitch 0.48 -y_pitch 0.42
make_tracks Metal3 -x_pitch 0.48 -y_pitch 0.42
make_tracks Metal4 -x_pitch 0.48 -y_pitch 0.42
make_tracks Metal5 -x_pitch 0.48 -y_pitch 0.42
make_tracks TopMetal1 -x_pitch 2.28 -y_pitch 2.28 -x_offset 1.46 -y_offset 1.46

set core [[block_of] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2.0}]

# delay line, two columns of four under the north corners
set channel $env(MACRO_CHANNEL)
set banks [instances_of_master $env(DELAY_MACRO)]
if {[llength $banks] != 8} {
    error "expected 8 delay-line macros, found [llength $banks]"
}
set macro_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $banks 0] getMaster] getHeight]]
# The inner edge of each column lies on a boundary of the global router's gcells. Where an SRAM took
# part of a gcell, the router cut that gcell's capacity by far more than the part, and routes along
# the column edge overflowed there, on the east column's inner edge most (runs 019 and 020). Each
# column moves inward from the core edge, by less than a gcell, to the next boundary.
set gcell $env(GCELL_SIZE)
set west_column_left [expr {ceil(($core_left + $macro_width) / $gcell) * $gcell - $macro_width}]
set east_column_left [expr {floor(($core_right - $macro_width) / $gcell) * $gcell}]
puts [format "columns: west inner edge at %.2f um, east inner edge at %.2f um, gcells of %.2f um" \
    [expr {$west_column_left + $macro_width}] $east_column_left $gcell]
foreach bank $banks {
    if {![regexp {u_bank_(\d+)\.} [$bank getName] -> index]} {
        error "no bank index in [$bank getName]"
    }
    # channels 0 and 1 west, 2 and 3 east, bank 2 * channel + half
    set row [expr {$index % 4}]
    if {$index < 4} {
        set x $west_column_left
    } else {
        set x $east_column_left
    }
    set y [expr {$core_top - ($row + 1) * $macro_height - $row * $channel}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation R0 -exact
}
set column_bottom [expr {$core_top - 4 * $macro_height - 3 * $channel}]
set column_width $macro_width
set west_column_edge [expr {$west_column_left + $macro_width}]
set east_column_edge $east_column_left

# correlator history at the middle of the north edge
set history [instances_of_master $env(HISTORY_MACRO)]
if {[llength $history] != 1} {
    error "expected 1 history macro, found [llength $history]"
}
set history_width [microns [[[lindex $history 0] getMaster] getWidth]]
set history_height [microns [[[lindex $history 0] getMaster] getHeight]]
set history_left [expr {round(($core_middle - $history_width / 2.0) / 0.48) * 0.48}]
place_macro -macro_name [[lindex $history 0] getName] \
    -location [list $history_left [expr {$core_top - $history_height}]] -orientation R0 -exact

foreach inst [concat $banks $history] {
    $inst setPlacementStatus FIRM
}

# rows stop short of every macro, the keep-out that the check holds
cut_rows -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO)
# the pieces of row left between a column and the core edge hold no cell
set short 0
foreach row [[block_of] getRows] {
    if {[[$row getBBox] dx] < [dbu $gcell]} {
        odb::dbRow_destroy $row
        incr short
    }
}
puts "rows: $short pieces shorter than a gcell removed"

set under_column_top [expr {$column_bottom - $channel}]
set gap 10.0

proc make_fence {name boxes insts} {
    set region [odb::dbRegion_create [block_of] $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %-12s %6d cells %10.0f um2 of cells %10.0f um2 of boxes" \
        $name [llength $insts] [cell_area $insts] [box_area $boxes]]
}

# estimator and pair test
# The estimator fills the width between the delay-line columns under the pair test's band,
# and is as deep as its own density needs. Unfenced, it spread into the delay-line channels and
# overflowed the routes beside the east column. A corridor is kept free beside each column, since
# every net out of a delay-line channel turns into the core there.
set corridor $env(COLUMN_CORRIDOR)
set estimator [instances_named {^u_estimator\.}]
set estimator_left [expr {$west_column_edge + $env(MACRO_HALO) + $corridor}]
set estimator_right [expr {$east_column_edge - $env(MACRO_HALO) - $corridor}]

# The pair test takes the band below the history macro, as wide as the estimator, and holds the
# macro's capture and hold cells with it. Unfenced, it drifted into the corridor beside the west
# column. The band is PAIR_TEST_DEPTH deep, or deeper where the pair test's own density needs it.
set pair_test [instances_named {^u_pair_test\.}]
set pair_test_top [expr {$core_top - $history_height - $env(MACRO_HALO)}]
set pair_test_cells [lmap inst $pair_test { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]
set pair_test_depth [expr {[cell_area $pair_test_cells] / $env(PAIR_TEST_DENSITY) / ($estimator_right - $estimator_left)}]
set pair_test_depth [expr {max($env(PAIR_TEST_DEPTH), ceil($pair_test_depth / 0.42) * 0.42)}]
set pair_test_bottom [expr {$pair_test_top - $pair_test_depth}]
make_fence pair_test [list [list $estimator_left $pair_test_bottom $estimator_right $pair_test_top]] $pair_test

set estimator_top [expr {$pair_test_bottom - $gap}]
set estimator_depth [expr {[cell_area $estimator] / $env(ESTIMATOR_DENSITY) / ($estimator_right - $estimator_left)}]
set estimator_bottom [expr {$estimator_top - ceil($estimator_depth / 0.42) * 0.42}]
make_fence estimator [list [list $estimator_left $estimator_bottom $estimator_right $estimator_top]] $estimator

# record file and lanes
# The band along the south edge is kept for the port logic. The record file takes a column at the
# middle between that band and the estimator, with the lanes on either side. The port logic ran at a
# density of 0.36 in a band of 220 um on the trial core (run 007); on the fixed outline the lanes
# need that height, and 120 um holds the port logic.
set south_band 120.0
set lane_bottom [expr {$core_bottom + $south_band}]
set lane_top [expr {$estimator_bottom - $gap}]
set lane_height [expr {$lane_top - $lane_bottom}]

# Synthesis names the lanes' record read muxes at the top level, which left them outside the fence,
# so every record bit ran out of the region and back. Top-level cells in the fanout of the record
# file join it.
proc top_level_fanout {insts} {
    set found [dict create]
    set queue $insts
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach sink [[$iterm getNet] getITerms] {
                set next [$sink getInst]
                if {[string first . [$next getName]] < 0 && ![dict exists $found $next] && ![[$next getMaster] isBlock]} {
                    dict set found $next 1
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $found]
}

# the record file is sized for its own density, since its read muxes load every bit once a port
set records [instances_named {^u_records\.}]
set read_muxes [top_level_fanout $records]
puts "records: [llength $read_muxes] top-level cells of the read muxes"
set records [concat $records $read_muxes]
set record_width [expr {[cell_area $records] / $env(RECORD_DENSITY) / $lane_height}]
set record_width [expr {max(100.0, ceil($record_width / 0.48) * 0.48)}]
set record_left [expr {$core_middle - $record_width / 2.0}]
set record_right [expr {$core_middle + $record_width / 2.0}]
make_fence records [list [list $record_left $lane_bottom $record_right $lane_top]] $records

set lane_count 0
foreach inst [instances_named {^g_lane\\\[\d+\\\]\.}] {
    regexp {^g_lane\\\[(\d+)\\\]\.} [$inst getName] -> lane
    lappend lane_cells($lane) $inst
    set lane_count [expr {max($lane_count, $lane + 1)}]
}
set west_lanes {}
set east_lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {$lane < $lane_count / 2} {
        set west_lanes [concat $west_lanes $lane_cells($lane)]
    } else {
        set east_lanes [concat $east_lanes $lane_cells($lane)]
    }
}
# Each half of the lanes abuts the record file and is sized for its own density. What the strip
# between the record file and the corridor beside the delay-line column cannot hold goes under that
# column.
proc lane_boxes {side area} {
    upvar record_left record_left record_right record_right gap gap lane_bottom lane_bottom lane_top lane_top
    upvar under_column_top under_column_top core_left core_left core_right core_right
    upvar west_column_edge west_column_edge east_column_edge east_column_edge corridor corridor
    set height [expr {$lane_top - $lane_bottom}]
    set needed [expr {$area / $::env(LANE_DENSITY)}]
    if {$side eq "west"} {
        set inner [expr {$record_left - $gap}]
        set column_edge [expr {$west_column_edge + $::env(MACRO_HALO) + $corridor}]
        set strip [expr {$inner - $column_edge}]
    } else {
        set inner [expr {$record_right + $gap}]
        set column_edge [expr {$east_column_edge - $::env(MACRO_HALO) - $corridor}]
        set strip [expr {$column_edge - $inner}]
    }
    set width [expr {ceil($needed / $height / 0.48) * 0.48}]
    if {$width <= $strip} {
        if {$side eq "west"} {
            return [list [list [expr {$inner - $width}] $lane_bottom $inner $lane_top]]
        }
        return [list [list $inner $lane_bottom [expr {$inner + $width}] $lane_top]]
    }
    set under_height [expr {$under_column_top - $lane_bottom}]
    set under_width [expr {ceil(($needed - $strip * $height) / $under_height / 0.48) * 0.48}]
    if {$side eq "west"} {
        set outer [expr {max($core_left, $column_edge - $under_width)}]
        return [list [list $column_edge $lane_bottom $inner $lane_top] \
            [list $outer $lane_bottom $column_edge $under_column_top]]
    }
    set outer [expr {min($core_right, $column_edge + $under_width)}]
    return [list [list $inner $lane_bottom $column_edge $lane_top] \
        [list $column_edge $lane_bottom $outer $under_column_top]]
}
make_fence lanes_west [lane_boxes west [cell_area $west_lanes]] $west_lanes
make_fence lanes_east [lane_boxes east [cell_area $east_lanes]] $east_lanes

write_stage floorplan
