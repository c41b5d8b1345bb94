source [file join [file dirname [info script]] common.tcl]

read_stage pdn
set reports $env(REPORTS)

# slow corner with 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use $env(DONT_USE)

# The record file is padded so that its cells spread to its own lower density inside its fence
# while the placer holds one target density for the core.
set records [instances_named {^u_records\.}]
set width 0
foreach inst $records {
    incr width [[$inst getMaster] getWidth]
}
set mean_sites [expr {$width / double([llength $records]) / [dbu 0.48]}]
set pad [expr {round($mean_sites * ($env(PLACE_DENSITY) / $env(RECORD_DENSITY) - 1.0) / 2.0)}]
if {$pad > 0} {
    set_placement_padding -instances $records -left $pad -right $pad
}
puts "records: $pad sites of padding each side"

global_placement -timing_driven -density $env(PLACE_DENSITY)

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage place
write_def $env(BUILD)/place.def

# reports
estimate_parasitics -placement
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 3 > $reports/place_timing.txt
report_tns -digits 3 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose

# placed area by region, every cell counted where its centre lies
set block [block_of]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cells {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    } else {
        lappend cells $inst
    }
}
proc inside {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}
set regions {}
foreach region [$block getRegions] {
    dict set regions [$region getName] [lmap box [$region getBoundaries] {
        list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }]
}
set placed [dict map {name boxes} $regions { expr 0.0 }]
set outside_area 0.0
set scan_flops 0
set plain_flops 0
foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set box [$cell getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set home ""
    dict for {name boxes} $regions {
        if {[inside $boxes $x $y]} {
            set home $name
            break
        }
    }
    if {$home eq ""} {
        set outside_area [expr {$outside_area + $area}]
    } else {
        dict set placed $home [expr {[dict get $placed $home] + $area}]
    }
    if {[dict exists $scan_twins [$master getName]]} {
        incr plain_flops
    } elseif {[$master getName] in [dict values $scan_twins]} {
        incr scan_flops
    }
}
set cell_area [expr {$outside_area + [tcl::mathop::+ {*}[dict values $placed]]}]
set free_area [expr {$core_area - $macro_area}]
dict for {name boxes} $regions {
    set free_area [expr {$free_area - [box_area $boxes]}]
}

# global-route overflow, and the part of it over the record file
set overflow 0
set record_overflow 0
set file [open $reports/place_congestion.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
        set pending $tracks
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        incr overflow $pending
        if {[inside [dict get $regions records] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
            incr record_overflow $pending
        }
    }
}
close $file

with_output_to_variable worst { report_worst_slack -max -digits 3 }
with_output_to_variable total { report_tns -max -digits 3 }
set file [open $reports/place_summary.txt w]
puts $file [format "%-14s %12s %12s %8s" region cells_um2 area_um2 density]
dict for {name boxes} $regions {
    set area [dict get $placed $name]
    puts $file [format "%-14s %12.0f %12.0f %8.3f" $name $area [box_area $boxes] [expr {$area / [box_area $boxes]}]]
}
puts $file [format "%-14s %12.0f %12.0f %8.3f" "other" $outside_area $free_area [expr {$outside_area / $free_area}]]
puts $file [format "%-14s %12.0f %12.0f %8.3f" "core" [expr {$cell_area + $macro_area}] $core_area [expr {($cell_area + $macro_area) / $core_area}]]
puts $file ""
puts $file "standard cells: [llength $cells], [format %.0f $cell_area] um2; macros [format %.0f $macro_area] um2"
puts $file "scan flip-flops: $scan_flops, plain flip-flops: $plain_flops"
puts $file "[string trim $worst] ns, [string trim $total] ns (slow corner, 5% derate)"
puts $file "global-route overflow: $overflow tracks, $record_overflow of them over the record file"
close $file
