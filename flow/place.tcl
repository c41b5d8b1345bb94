source [file join [file dirname [info script]] common.tcl]

read_stage pdn
set reports $env(REPORTS)

# slow corner with 5% on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Every pin of a delay-line SRAM leaves through the channel under it, where Metal3 and Metal5 carry
# all of them east or west, so Metal2 and Metal3 are derated less than the kit's usual 0.65 and 0.5.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_dont_use $env(DONT_USE)

# The platform's SRAM Liberty gives A_DOUT a capacitance limit of 6.4e-14 pF, a slip for 0.064 pF,
# which repair would meet with buffers on the read path. The read nets are left as synthesis made them.
set_dont_touch [get_nets -of_objects [get_pins */A_DOUT*]]

# The record file is padded so that its cells spread to its own lower density inside its fence
# while the placer holds one target density for the core.
set records [[[block_of] findGroup records] getInsts]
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

# delay-line channels
# The placer filled the channels of the delay-line columns with the output stage, the AHB slave, the
# front end and the delay line's shared logic, whose nets all leave through the channel mouths, where
# global routing overflowed (runs 016 to 018). Soft blockages keep global placement out of each
# channel below the rows that the SRAM's capture and launch registers take; legalizing and repair may
# still use it (run 019).
set block [block_of]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
# A port region that reaches into a channel (the front end's, in the west column's lowest) keeps
# the part that it takes.
foreach sram [instances_of_master $env(DELAY_MACRO)] {
    set box [$sram getBBox]
    set top [expr {[$box yMin] - [dbu $env(MACRO_HALO)] - 8 * $row_step}]
    set bottom [expr {[$box yMin] - [dbu $env(MACRO_CHANNEL)] + [dbu $env(MACRO_HALO)]}]
    foreach region [$block getRegions] {
        if {[$region getRegionType] ne "INCLUSIVE"} {
            continue
        }
        foreach region_box [$region getBoundaries] {
            if {[$region_box xMax] > [$box xMin] && [$region_box xMin] < [$box xMax]
                    && [$region_box yMax] > $bottom && [$region_box yMin] < $top} {
                set bottom [expr {max($bottom, [$region_box yMax])}]
            }
        }
    }
    if {$bottom < $top} {
        set blockage [odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] $top]
        $blockage setSoft
    }
}

# Global placement's timing repair had buffered some write nets of each delay-line SRAM, and the search
# for the write launch registers below then missed them (25 to 49 of 59 found a bank in run 020). The
# nets are kept from repair until the registers are set under their SRAM.
set write_nets {}
foreach sram [instances_of_master $env(DELAY_MACRO)] {
    foreach iterm [$sram getITerms] {
        if {[regexp {^A_(DIN|ADDR|MEN|WEN|REN)} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"
                && ![[$iterm getNet] isDoNotTouch]} {
            [$iterm getNet] setDoNotTouch 1
            lappend write_nets [$iterm getNet]
        }
    }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Repair buffers join no fence, so one that lands inside a fence or a port region is added to it. The
# legalizer would otherwise move it out to the fence's edge, away from the cells that it drives.
proc join_fences {} {
    set fences {}
    foreach region [[block_of] getRegions] {
        foreach box [$region getBoundaries] {
            lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[block_of] findGroup [$region getName]]]
        }
    }
    set joined 0
    foreach inst [[block_of] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [centre_of $inst] x y
        foreach fence $fences {
            lassign $fence x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "$joined cells joined the fence or region that they lie in"
}


# Global placement runs twice. The placer closes every region that holds cells to all other cells,
# whatever the region's type, so in the first run the port regions hold their units and
# keep out the cells beside them: port buffers, the BIST port registers at the west pins and the
# top-level logic between a unit and the rest (run 021). The regions are then taken away and their
# units held where they stand, and the second run goes on from the first, where every other cell may
# use the room that the units leave. The regions come back before legalizing, with their units and
# every other cell that then stands in them, so that legalizing holds the units in their regions and
# moves nothing out.
global_placement -timing_driven -density $env(PLACE_DENSITY)
set port_regions {}
foreach region [[block_of] getRegions] {
    if {[$region getRegionType] ne "INCLUSIVE"} {
        continue
    }
    set name [$region getName]
    set group [[block_of] findGroup $name]
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set members [lmap inst [$group getInsts] { $inst getName }]
    lappend port_regions [list $name $boxes $members]
    foreach inst [$group getInsts] {
        $inst setPlacementStatus FIRM
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
source [file join [file dirname [info script]] spares.tcl]
add_lattice_spares
if {[llength $port_regions]} {
    global_placement -timing_driven -incremental -density $env(PLACE_DENSITY)
}
foreach port_region $port_regions {
    foreach member [lindex $port_region 2] {
        set inst [[block_of] findInst $member]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
}
# legalizing sets the spares on their rows with the rest
foreach inst $spare_cells {
    $inst setPlacementStatus PLACED
}

# the port regions come back, with their units, before the first legalizing
proc restore_port_regions {} {
    foreach port_region $::port_regions {
        lassign $port_region name boxes members
        set region [odb::dbRegion_create [block_of] $name]
        $region setRegionType INCLUSIVE
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $name]
        set held 0
        foreach member $members {
            set inst [[block_of] findInst $member]
            if {$inst ne "NULL"} {
                $group addInst $inst
                incr held
            }
        }
        puts "region $name: $held of [llength $members] cells held again"
    }
}

# sram read capture
# The placer drew read-data capture registers up to some hundreds of um from their SRAM, towards the
# logic that they feed, which the read path cannot afford. The registers on each SRAM's A_DOUT nets,
# with any inverters in front of them, are set in rows under its pins in the order of the pins, and
# legalizing packs them.
set block [block_of]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]

# The capture cells are set on sites and held there while the rest is legalized, because in a
# crowded channel the legalizer moved a bank's capture register over the SRAM to the channel above,
# and its read pin then drove 83 fF against the SRAM's 64 fF (run 016).
proc row_at {x y} {
    foreach row [[block_of] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    error "no row at [microns $x], [microns $y] um"
}

# A held cell that repair had put in a fence's group leaves it where its row lies outside the fence.
proc leave_group_outside {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL"} {
        return
    }
    lassign [centre_of $inst] x y
    foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return
        }
    }
    $group removeInst $inst
}

proc on_site {x row} {
    set origin [[$row getBBox] xMin]
    set step [[$row getSite] getWidth]
    expr {$origin + round(double($x - $origin) / $step) * $step}
}

set held_captures {}
set capture_rows [dict create]
set held_rows [dict create]
foreach sram [concat [instances_of_master $env(DELAY_MACRO)] [instances_of_master $env(HISTORY_MACRO)]] {
    set captures {}
    foreach iterm [$sram getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        # synthesis put inverter pairs on some read bits of high fanout, which go along
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {$inst eq $sram || ![$sink isInputSignal]} {
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                    lappend captures [list $pin_x $inst]
                    lappend nets [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$sink getMTerm] getName] eq "D"} {
                    lappend captures [list $pin_x $inst]
                }
            }
        }
    }
    if {![llength $captures]} {
        error "no capture register on the read data of [$sram getName]"
    }
    set box [$sram getBBox]
    set width 0
    foreach capture $captures {
        set width [expr {max($width, [[[lindex $capture 1] getMaster] getWidth])}]
    }
    set columns [expr {max(1, int([$box dx] / (1.25 * $width)))}]
    set rows [expr {int(ceil([llength $captures] / double($columns)))}]
    set pitch [expr {[$box dx] / int(ceil([llength $captures] / double($rows)))}]
    dict set capture_rows $sram $rows
    dict set held_rows $sram $rows
    set index 0
    foreach capture [lsort -integer -index 0 $captures] {
        set x [expr {[$box xMin] + ($index / $rows) * $pitch}]
        set y [expr {[$box yMin] - [dbu $env(MACRO_HALO)] - ($index % $rows + 1) * $row_step}]
        set inst [lindex $capture 1]
        set row [row_at $x $y]
        $inst setOrient [$row getOrient]
        $inst setLocation [on_site $x $row] [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        leave_group_outside $inst
        lappend held_captures $inst
        incr index
    }
    puts "[$sram getName]: [llength $captures] capture cells in $rows rows under the pins"
}

# sram write launch
# The placer drew a bank's write data and address registers into the channel of the bank above or
# below, so that their nets left one channel and entered the next, and global routing overflowed at
# the channel mouths beside the east column (run 018: 46 of bank 6's data registers in bank 5's
# channel). The registers that drive only a delay-line SRAM's write data, address and enables, each
# with the cells that feed it alone, are set in rows under the capture rows, in the order of the pins.
proc private_fanin {inst {depth 3}} {
    set cells {}
    if {$depth == 0} {
        return $cells
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master findMTerm SCD] ne "NULL" || [$driver getPlacementStatus] ne "PLACED"} {
            continue
        }
        lappend cells $driver {*}[private_fanin $driver [expr {$depth - 1}]]
    }
    return $cells
}

# the driver of a net, or an empty string
proc driver_of {net} {
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

set taken [dict create]
foreach sram [instances_of_master $env(DELAY_MACRO)] {
    set launches {}
    set candidates 0
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^A_(DIN|ADDR|MEN|WEN|REN)} $pin] || [$iterm getNet] eq "NULL"} {
            continue
        }
        incr candidates
        set net [$iterm getNet]
        set driver [driver_of $net]
        # Buffers between the register and the pin, from timing repair, go along with the register.
        # Repair is kept off these nets in global placement; the buffers are followed all the same.
        set buffers {}
        while {$driver ne "" && [regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]
                && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
            lappend buffers $driver
            set net [[$driver findITerm A] getNet]
            set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        }
        if {$driver eq "" || [llength [$net getBTerms]] || [[$driver getMaster] findMTerm SCD] eq "NULL"} {
            continue
        }
        if {[$driver getPlacementStatus] ne "PLACED" || [dict exists $taken $driver]} {
            continue
        }
        dict set taken $driver 1
        # the register's other loads may only be itself and the cells that feed it alone, such as the
        # hold multiplexer of an enabled register
        set cells [concat [list $driver] [private_fanin $driver] $buffers]
        set others 0
        foreach other [$net getITerms] {
            if {[$other getInst] ne $sram && [$other getInst] ni $cells} {
                incr others
            }
        }
        if {$others} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set width 0
        foreach cell $cells {
            incr width [[$cell getMaster] getWidth]
        }
        lappend launches [list $pin_x $cells $width]
    }
    if {![llength $launches]} {
        puts "[$sram getName]: no write launch register"
        continue
    }
    set box [$sram getBBox]
    set widest [tcl::mathfunc::max {*}[lmap launch $launches { lindex $launch 2 }]]
    set columns [expr {max(1, int([$box dx] / (1.25 * $widest)))}]
    set rows [expr {int(ceil([llength $launches] / double($columns)))}]
    set pitch [expr {[$box dx] / int(ceil([llength $launches] / double($rows)))}]
    set first [expr {[dict get $capture_rows $sram] + 1}]
    set index 0
    foreach launch [lsort -integer -index 0 $launches] {
        set x [expr {[$box xMin] + ($index / $rows) * $pitch}]
        set y [expr {[$box yMin] - [dbu $env(MACRO_HALO)] - ($index % $rows + $first) * $row_step}]
        set row [row_at $x $y]
        set x [on_site $x $row]
        foreach cell [lindex $launch 1] {
            $cell setOrient [$row getOrient]
            $cell setLocation $x [[$row getBBox] yMin]
            $cell setPlacementStatus FIRM
            leave_group_outside $cell
            incr x [[$cell getMaster] getWidth]
            lappend held_captures $cell
        }
        incr index
    }
    dict set held_rows $sram [expr {$first + $rows - 1}]
    puts "[$sram getName]: [llength $launches] of $candidates write launch registers found, in $rows rows under the capture rows"
}

set held_names [lmap inst $held_captures { $inst getName }]
foreach net $write_nets {
    $net setDoNotTouch 0
}

# scan chains, stitched by location
set scan_chain_report $reports/scan_chains.txt
source [file join [file dirname [info script]] stitch.tcl]

# the channels' spare cells, under the held rows
add_channel_spares $held_rows

# reset trees
# Each synchronized reset drives the reset pin of thousands of registers. The buffers that the
# placer's own repair strings along such a net are taken out, and a tree is built by halving the
# sinks by location until a buffer drives 8 or fewer, the fanout limit of the kit and the constraints.
proc reset_root {synchronizer} {
    set stage [instances_named "^${synchronizer}\\.u_sync\\.stage2"]
    if {[llength $stage] != 1} {
        error "expected one last stage in $synchronizer, found [llength $stage]"
    }
    set buffers {}
    set bypass ""
    set nets [list [[[lindex $stage 0] findITerm Q] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend buffers [$inst getName]
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] eq "A0"} {
                set bypass $inst
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {$bypass eq ""} {
        error "no scan bypass behind $synchronizer"
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    puts "$synchronizer: [llength $buffers] placement buffers removed"
    return [[$bypass findITerm X] getNet]
}



proc build_reset_tree {root name} {
    set block [block_of]
    set fanout 8
    set masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[centre_of [$iterm getInst]]]
        }
    }
    set total [llength $sinks]
    set level 0
    while {[llength $sinks] > $fanout} {
        set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, 3)}]]]
        set next {}
        set index 0
        # leaves are grouped by fence first
        set buckets {}
        foreach sink $sinks {
            set bucket [expr {$level ? "" : [[[lindex $sink 0] getInst] getGroup]}]
            dict lappend buckets $bucket $sink
        }
        set clusters {}
        foreach bucket [dict values $buckets] {
            set clusters [concat $clusters [halve $bucket $fanout [expr {$level ? 0 : [dbu 200]}]]]
        }
        foreach group $clusters {
            set net [odb::dbNet_create $block ${name}_${level}_$index]
            set buffer [odb::dbInst_create $block $master ${name}_buffer_${level}_$index]
            set x 0
            set y 0
            set homes {}
            foreach sink $group {
                lassign $sink iterm sink_x sink_y
                $iterm disconnect
                $iterm connect $net
                incr x $sink_x
                incr y $sink_y
                lappend homes [[$iterm getInst] getGroup]
            }
            [$buffer findITerm A] connect $root
            [$buffer findITerm X] connect $net
            lappend ::tree_nets [$net getName]
            set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
            set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            # a buffer whose sinks all lie in one fence joins it
            set homes [lsort -unique $homes]
            if {[llength $homes] == 1 && [lindex $homes 0] ne "NULL"} {
                [lindex $homes 0] addInst $buffer
            }
            lappend next [list [$buffer findITerm A] {*}[centre_of $buffer]]
            incr index
        }
        set sinks $next
        incr level
    }
    puts "$name: $total sinks, $level levels of buffers"
}

# Repair leaves the trees alone, since its buffering and sizing are led by data paths and would
# chain the tree's buffers. Only the net from the bypass to the first level is left to it.
set tree_nets {}
build_reset_tree [reset_root u_sample_reset] sample_reset
build_reset_tree [reset_root u_fabric_reset] fabric_reset
set_dont_touch [get_nets $tree_nets]
global_connect

estimate_parasitics -placement
buffer_ports
# Each port's buffer stands at its pin, and the net between them is kept. Global placement's timing
# repair had buffered bist_select[3] 1.5 mm from its pin, which buffer_ports then took as the port's
# buffer, so the timing model lumped that wire into the pin, and a top-level run read the port 57 ps
# off the block's own (run 018).
set port_nets {}
set core [[block_of] getCoreArea]
foreach bterm [[block_of] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $net setDoNotTouch 1
    lappend port_nets $net
}
puts "ports: [llength $port_nets] nets to port buffers kept"
repair_design
report_worst_slack -max -digits 3

# timing repair
# Every failing endpoint is taken on, since the worst ones are the SRAM reads, which wait for the
# clock lead of the tree and would hold the repair's passes.
repair_timing -setup -max_passes 20 -repair_tns 100
report_worst_slack -max -digits 3

# Cells placed since the second global placement (held registers, spares, trees, port and repair
# buffers) that stand in a port region join it with the rest.
restore_port_regions

join_fences

detailed_placement
report_worst_slack -max -digits 3

# legalizing moves cells off the repair's places, so a short second round follows
estimate_parasitics -placement
repair_timing -setup -max_passes 5 -repair_tns 100
join_fences
detailed_placement
report_worst_slack -max -digits 3
optimize_mirroring
# repair may have taken a held inverter or buffer out, so the cells are found again by name
foreach name [concat $held_names [lmap inst $spare_cells { $inst getName }]] {
    set inst [[block_of] findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

write_stage place
write_def $env(BUILD)/place.def
write_verilog $env(BUILD)/place.v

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
