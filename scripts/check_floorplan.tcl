set input $env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
    read_lef $env(TECH_LEF)
    read_lef $env(SC_LEF)
    foreach lef $env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $input
} else {
    read_db $input
}

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr ::failures
    }
}

proc microns {dbu} {
    expr {double($dbu) / $::unit}
}

proc area_of {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } elseif {![[$inst getMaster] isFiller]} {
        lappend cells $inst
    }
}

# placement
set unplaced 0
foreach inst [concat $macros $cells] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result [expr {$unplaced == 0}] "every instance placed ($unplaced not)"

# outline
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - 2.0) < 0.001}] [format "die %.2f x %.2f um, ratio %.4f" [microns [$die dx]] [microns [$die dy]] $ratio]

# macros: count, orientation, columns
set delay_line {}
set history {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq $env(DELAY_MACRO)} {
        lappend delay_line $inst
    } elseif {$master eq $env(HISTORY_MACRO)} {
        lappend history $inst
    }
}
result [expr {[llength $delay_line] == 8 && [llength $history] == 1}] \
    "macros: [llength $delay_line] delay line, [llength $history] history"
foreach inst $macros {
    set orient [$inst getOrient]
    result [expr {$orient eq "R0"}] "[$inst getName] orientation $orient, pins facing south"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
# each column stands within a gcell of its core edge, with its inner edge on a gcell boundary
set gcell [expr {round($env(GCELL_SIZE) * $unit)}]
foreach inst $delay_line {
    regexp {u_bank_(\d+)\.} [$inst getName] -> index
    set box [$inst getBBox]
    if {$index < 4} {
        set ok [expr {[$box xMin] - [$core xMin] >= 0 && [$box xMin] - [$core xMin] < $gcell
            && [$box xMax] % $gcell == 0 && [$box xMax] < $middle}]
    } else {
        set ok [expr {[$core xMax] - [$box xMax] >= 0 && [$core xMax] - [$box xMax] < $gcell
            && [$box xMin] % $gcell == 0 && [$box xMin] > $middle}]
    }
    result $ok [format "%s within a gcell of its column's core edge (%.2f um), inner edge on a gcell boundary" \
        [$inst getName] [microns [expr {$index < 4 ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]]]
}
foreach inst $history {
    set box [$inst getBBox]
    set offset [microns [expr {([$box xMin] + [$box xMax]) / 2 - ([$core xMin] + [$core xMax]) / 2}]]
    result [expr {abs($offset) < 1.0 && [$box yMax] == [$core yMax]}] \
        [format "%s at the middle of the north edge (%.2f um off)" [$inst getName] $offset]
}

# keep-outs, no standard cell within the halo of a macro
set halo [expr {round($env(MACRO_HALO) * $unit)}]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set intruders 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            incr intruders
        }
    }
    result [expr {$intruders == 0}] "[$inst getName] keep-out of $env(MACRO_HALO) um ($intruders cells inside)"
}

# channel below each delay-line macro
set rows_below 0
foreach inst $delay_line {
    set box [$inst getBBox]
    set below [microns [expr {[$box yMin] - [$core yMin]}]]
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] && [$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]} {
            set below [expr {min($below, [microns [expr {[$box yMin] - [$other_box yMax]}]])}]
        }
    }
    result [expr {$below >= 80.0}] [format "%s channel below %.2f um" [$inst getName] $below]
}

# utilization
set cell_area 0.0
foreach cell $cells {
    set cell_area [expr {$cell_area + [area_of [$cell getMaster]]}]
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area_of [$inst getMaster]]}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
result [expr {$utilization <= $env(UTILIZATION_LIMIT)}] \
    [format "utilization %.3f, cells and macros over the core, limit %.2f" $utilization $env(UTILIZATION_LIMIT)]

# density by region, every cell whose centre lies in the region's boxes, and the rest outside them
set free_area [expr {$core_area - $macro_area}]
set outside_area 0.0
set regions [$block getRegions]
foreach cell $cells {
    set cell_box [$cell getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    set home ""
    foreach region $regions {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set home [$region getName]
                break
            }
        }
        if {$home ne ""} {
            break
        }
    }
    if {$home eq ""} {
        set outside_area [expr {$outside_area + [area_of [$cell getMaster]]}]
    } else {
        set placed($home) [expr {[info exists placed($home)] ? $placed($home) + [area_of [$cell getMaster]] : [area_of [$cell getMaster]]}]
    }
}
foreach region $regions {
    set name [$region getName]
    set region_area 0.0
    foreach box [$region getBoundaries] {
        set region_area [expr {$region_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set free_area [expr {$free_area - $region_area}]
    set inside [expr {[info exists placed($name)] ? $placed($name) : 0.0}]
    if {$name eq "records"} {
        set limit $env(RECORD_DENSITY_LIMIT)
    } else {
        set limit $env(REGION_DENSITY_LIMIT)
    }
    result [expr {$region_area > 0 && $inside / $region_area <= $limit}] \
        [format "region %s density %.3f, limit %.2f" $name [expr {$inside / $region_area}] $limit]
}
result [expr {$outside_area / $free_area <= $env(REGION_DENSITY_LIMIT)}] \
    [format "outside the regions density %.3f, limit %.2f" [expr {$outside_area / $free_area}] $env(REGION_DENSITY_LIMIT)]
set names [lmap region [$block getRegions] { $region getName }]
foreach wanted {records lanes_west lanes_east front_end port_ahb port_output} {
    result [expr {$wanted in $names}] "region $wanted present"
}

# port logic in its region: every cell of each unit, by its name, with its centre in the region's boxes
set port_units {
    front_end {u_input. u_front.}
    port_ahb {u_ahb. u_report_fifo. u_record_read. u_cdc_config. u_overflow_count. u_order_count. u_lost_count.}
    port_output {u_output. u_sum.}
}
dict for {name prefixes} $port_units {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        continue
    }
    set members 0
    set outside {}
    foreach cell $cells {
        set cell_name [string map {\\ ""} [$cell getName]]
        set member 0
        foreach prefix $prefixes {
            if {[string first $prefix $cell_name] == 0} {
                set member 1
            }
        }
        if {!$member} {
            continue
        }
        incr members
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        set inside 0
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend outside $cell_name
        }
    }
    result [expr {$members > 0 && [llength $outside] == 0}] \
        "region $name holds its $members cells ([llength $outside] outside: [lrange $outside 0 2])"
}

# spare cells: groups complete with every input tied, outputs open, and a group within SPARE_REACH of
# every register, counted along x and y
set spare_flops {}
set spare_count 0
set spare_area 0.0
set untied 0
set driven 0
foreach cell $cells {
    if {![string match spare_* [$cell getName]]} {
        continue
    }
    incr spare_count
    set spare_area [expr {$spare_area + [area_of [$cell getMaster]]}]
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                incr untied
            } else {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
                if {!$tied} {
                    incr untied
                }
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && ![string match sg13g2_tie* [[$cell getMaster] getName]]} {
            incr driven
        }
    }
    if {[[$cell getMaster] findMTerm CLK] ne "NULL"} {
        set box [$cell getBBox]
        lappend spare_flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
result [expr {$spare_count > 0 && [llength $spare_flops] > 0}] [format "spare cells: %d, %.0f um2, %.2f%% of %d cells" \
    $spare_count $spare_area [expr {100.0 * $spare_count / [llength $cells]}] [llength $cells]]
result [expr {$untied == 0 && $driven == 0}] "spare inputs tied ($untied not), outputs open ($driven connected)"
set farthest 0
set farthest_name ""
foreach cell $cells {
    set master [$cell getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL" || [string match spare_* [$cell getName]]} {
        continue
    }
    set box [$cell getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach flop $spare_flops {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest ne "" && $nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$cell getName]
    }
}
result [expr {[llength $spare_flops] > 0 && [microns $farthest] <= $env(SPARE_REACH)}] \
    [format "spare group within %.0f um of every register (farthest %.1f um, %s)" $env(SPARE_REACH) [microns $farthest] $farthest_name]

# pins, buses south and bist west below the delay-line column
set lowest_west [$die yMax]
foreach inst $delay_line {
    set box [$inst getBBox]
    if {[$box xMax] < $middle} {
        set lowest_west [expr {min($lowest_west, [$box yMin])}]
    }
}
set misplaced {}
set supply 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        incr supply
        continue
    }
    set box [$bterm getBBox]
    if {[string match bist_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] < $lowest_west}]
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
result [expr {[llength $misplaced] == 0}] "pin sides ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"

# layers, signal pins on Metal5 or below and nothing on TopMetal2
# The placed layout holds no signal wire, so check-layers holds the routed one to the signal layers.
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                incr high_pins
            }
        }
    }
}
result [expr {$high_pins == 0}] "signal pins on Metal5 or below ($high_pins above)"
set top_metal2 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
result [expr {$top_metal2 == 0}] "TopMetal2 left to the chip ($top_metal2 supply shapes on it)"
result [expr {$supply >= 2}] "supply pins present ($supply)"

# scan, every register a scan flip-flop with its enable driven
set plain 0
set scan 0
set floating 0
foreach cell $cells {
    set master [$cell getMaster]
    # flip-flops have CLK, clock gates also GCLK
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    if {[$master findMTerm SCE] eq "NULL"} {
        incr plain
        continue
    }
    incr scan
    foreach pin {SCE SCD} {
        if {[[$cell findITerm $pin] getNet] eq "NULL"} {
            incr floating
        }
    }
}
result [expr {$plain == 0 && $scan > 0}] "registers on scan flip-flops ($scan scan, $plain plain)"
result [expr {$floating == 0}] "scan pins connected ($floating open)"

puts "$failures failed"
exit [expr {$failures > 0}]
