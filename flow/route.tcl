set both_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] fences.tcl]

set ::clock_tree_built 1
read_stage cts
set reports $env(REPORTS)
set block [block_of]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use [lsearch -all -inline -not $env(DONT_USE) sg13g2_dlygate*]

# global route
# Overflow is counted from the congestion report, in all and over the record file.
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

# tracks over capacity from a congestion report: {all, over the record file, most on one edge}
proc count_overflow {report boxes} {
    set overflow 0
    set record_overflow 0
    set worst_overflow 0
    if {![file exists $report]} {
        return [list 0 0 0]
    }
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            set pending $tracks
        } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            incr overflow $pending
            set worst_overflow [expr {max($worst_overflow, $pending)}]
            if {[inside $boxes [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]} {
                incr record_overflow $pending
            }
        }
    }
    close $file
    list $overflow $record_overflow $worst_overflow
}

file delete $reports/route_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/route_congestion.rpt -verbose
lassign [count_overflow $reports/route_congestion.rpt $record_boxes] first_overflow first_record first_worst
puts "global-route overflow: $first_overflow tracks, $first_record of them over the record file"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# repair on global routes, with the scan enable free for the chains' hold as at the clock tree
unset_case_analysis [get_ports $env(SCAN_ENABLE)]
tighten_port_hold 0.05
set srams [get_cells -filter "ref_name == $env(DELAY_MACRO) || ref_name == $env(HISTORY_MACRO)" *]
set_clock_uncertainty -hold 0.15 [get_pins -of_objects $srams -filter "name =~ *CLK"]
global_route -start_incremental
repair_timing -setup -max_passes 5 -repair_tns 100
repair_timing -hold -hold_margin 0.03
settle_fences
detailed_placement
file delete $reports/route_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
lassign [count_overflow $reports/route_congestion_repair.rpt $record_boxes] overflow record_overflow worst_overflow
set file [open $reports/route_overflow.txt w]
puts $file "global-route overflow over the record file: $record_overflow tracks"
puts $file "global-route overflow: $overflow tracks, at most $worst_overflow on one gcell edge"
puts $file "before the repair on global routes: $first_overflow tracks, $first_record over the record file"
close $file
puts "global-route overflow after repair: $overflow tracks, $record_overflow of them over the record file"

# More overflow than a few gcell edges' worth stops the stage before detailed routing. Any overflow
# left, over the record file or elsewhere, fails the routed check unless it is listed as pending.
if {$overflow > 150} {
    error "global route overflows by $overflow tracks, $record_overflow of them over the record file, $worst_overflow at most on one edge"
}
set_case_analysis 0 [get_ports $env(SCAN_ENABLE)]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose

# detailed route
set_thread_count $env(ROUTE_THREADS)
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_stage route
write_def $env(BUILD)/route.def

# reports
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
puts "router violations: $violations"

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $env(BUILD)/route.spef
read_corner_spef $env(BUILD)/route.spef
report_design_area > $reports/route_area.txt
set file [open $reports/route_timing.txt w]
puts $file "router violations: $violations"
close $file
report_worst_slack -max -digits 3 >> $reports/route_timing.txt
report_tns -digits 3 >> $reports/route_timing.txt
report_worst_slack -min -digits 3 >> $reports/route_timing.txt
report_clock_skew -digits 3 >> $reports/route_timing.txt
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $reports/route_timing.txt
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $reports/route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.txt
check_antennas -report_file $reports/route_antennas.txt
