# Later clocks for SRAM capture registers, as a step of the ECO on the routed design (flow/eco.tcl)
#
# A delay-line SRAM's output pin drives its capture register with no cell between them, so the
# repair of setup has nothing to size or buffer on that path. The SRAM's clock-to-output delay
# (about 5.6 ns at the slow corner) fills most of the period, and where the clock tree reaches the
# SRAM later than the capture register the read misses setup by tens of picoseconds (run 031: -0.054
# ns at bank 3's capture registers 184 to 187 on sign-off's extraction of the final layout), while
# the paths out of those registers keep about 0.9 ns.
#
# This step finds the registers that an SRAM output drives whose setup slack stays below
# capture_skew_slack, and whose own paths out keep more than capture_skew_out, and gives those of one
# clock net their clock through one buffer of its own, placed at their centre. The buffer's delay
# moves their capture later by about a tenth of a nanosecond; the hold repair that follows sees the
# new clock, and legalizing and the ECO's routing take the buffer and its net like any new cell.

set capture_skew_master sg13g2_buf_1
set capture_skew_slack 0.1
set capture_skew_out 0.4

proc capture_skew {block srams log} {
    global capture_skew_master capture_skew_slack capture_skew_out
    set sram_names [lmap cell $srams { get_full_name $cell }]
    set master [[ord::get_db] findMaster $capture_skew_master]
    if {$master eq "NULL"} {
        error "capture_skew: no master $capture_skew_master"
    }
    # registers behind an SRAM output whose setup slack stays below the limit
    set registers [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $capture_skew_slack] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set start_cell [get_full_name [get_cells -of_objects $start]]
        if {[lsearch -exact $sram_names $start_cell] < 0} {
            continue
        }
        set end_cell [get_full_name [get_cells -of_objects $end]]
        dict set registers $end_cell [get_property $path slack]
    }
    set groups [dict create]
    foreach name [dict keys $registers] {
        set inst [$block findInst $name]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            error "capture_skew: $name has no clock pin on a net"
        }
        # the register's own paths out must keep their margin
        set out [find_timing_paths -path_delay max -from [get_pins $name/CLK] -group_path_count 1]
        if {[llength $out] && [get_property [lindex $out 0] slack] < $capture_skew_out} {
            puts $log [format "capture skew: %s left alone, %.3f ns into it and %.3f ns out of it" $name \
                [dict get $registers $name] [get_property [lindex $out 0] slack]]
            continue
        }
        dict lappend groups [[$clock getNet] getName] $clock
        puts $log [format "capture skew: %s, %.3f ns into it" $name [dict get $registers $name]]
    }
    set count 0
    dict for {net_name clocks} $groups {
        set net [$block findNet $net_name]
        set name capture_skew_$count
        set buffer [odb::dbInst_create $block $master $name]
        set buffer_net [odb::dbNet_create $block ${name}_net]
        $buffer_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        set x 0
        set y 0
        foreach clock $clocks {
            $clock disconnect
            $clock connect $buffer_net
            lassign [centre_of [$clock getInst]] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $buffer setLocation [expr {$x / [llength $clocks] - [$master getWidth] / 2}] \
            [expr {$y / [llength $clocks] - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        puts $log "capture skew: $name on $net_name drives [llength $clocks] capture registers"
        incr count
    }
    puts $log "capture skew: $count buffers"
}
