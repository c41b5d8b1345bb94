# The reset bypass's path from its pin, as a step of the ECO on the routed design (flow/eco.tcl)
#
# In the shift mode test_mode routes sample_rst_n past its synchronizer, through the bypass
# multiplexer, to the reset tree, within one sample_clk period (constraints/pcu_shift.sdc). The
# stages before this one repair the functional mode, where that path is switched off. The placer put
# u_sample_reset and its bypass 1.6 mm east of the pin, where the repair of slew and capacitance
# strings short buffers on the port's net, about 1.4 ns a millimetre.
#
# This step takes the buffers off the net from the port's buffer, and drives the synchronizer's reset
# pins and the bypass from a chain of wide buffers, one every RESET_CHAIN_STEP along a path that runs
# north from the pin to RESET_CHAIN_Y, east or west there through the lanes' and the record file's
# fences, which have room for them, and south to the synchronizer. Other loads of the port's net stay
# on it. The cells stay where they are, the ECO's repairs that follow mend what the new nets need,
# legalizing takes the new buffers to free sites, and the ECO routes every net that it touches again.

set reset_chain_master sg13g2_buf_16
set reset_chain_step 300.0
set reset_chain_y 300.0

# Every buffer or delay cell on the net and behind it, up to the loads that are neither.
# Returns the buffers and the loads' pins.
proc reset_buffers_behind {net} {
    set buffers {}
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $buffers $loads]
}

# The loads behind the net's buffers are joined to the net itself, and the buffers and their nets
# are deleted.
proc reset_collapse {net log} {
    lassign [reset_buffers_behind $net] buffers loads
    foreach iterm $loads {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    set inner {}
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
            lappend inner $out
        }
        odb::dbInst_destroy $inst
    }
    foreach inner_net $inner {
        if {[llength [$inner_net getITerms]] == 0 && [llength [$inner_net getBTerms]] == 0} {
            odb::dbNet_destroy $inner_net
        }
    }
    puts $log "reset: [$net getName]: [llength $buffers] buffers taken off, [llength $loads] loads joined"
}

# A chain of buffers along the path through the points, one every step; returns the last net
proc reset_chain {net points step master name} {
    set block [block_of]
    set lengths {}
    set total 0
    for {set k 1} {$k < [llength $points]} {incr k} {
        lassign [lindex $points [expr {$k - 1}]] xa ya
        lassign [lindex $points $k] xb yb
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        lappend lengths $length
        incr total $length
    }
    set count [expr {int($total / $step)}]
    set driven $net
    for {set k 1} {$k <= $count} {incr k} {
        set along [expr {double($total) * $k / ($count + 1)}]
        set leg 0
        while {$along > [lindex $lengths $leg] && $leg < [llength $lengths] - 1} {
            set along [expr {$along - [lindex $lengths $leg]}]
            incr leg
        }
        lassign [lindex $points $leg] xa ya
        lassign [lindex $points [expr {$leg + 1}]] xb yb
        set fraction [expr {[lindex $lengths $leg] > 0 ? $along / [lindex $lengths $leg] : 0.0}]
        set x [expr {int($xa + ($xb - $xa) * $fraction)}]
        set y [expr {int($ya + ($yb - $ya) * $fraction)}]
        set buffer [odb::dbInst_create $block $master ${name}_$k]
        set out [odb::dbNet_create $block ${name}_${k}_net]
        [$buffer findITerm A] connect $driven
        [$buffer findITerm X] connect $out
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        # the buffer joins the fence or region that holds its place, or legalizing would take it out
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]
                        && [$buffer getGroup] eq "NULL"} {
                    [$block findGroup [$region getName]] addInst $buffer
                }
            }
        }
        set driven $out
    }
    return [list $driven $count]
}

proc reset_bypass_chain {synchronizer port log} {
    set block [block_of]
    set stages {}
    foreach name {stage1 stage2} {
        set found [instances_named "^${synchronizer}\\.u_sync\\.${name}"]
        if {[llength $found] != 1} {
            error "eco_reset: expected one $name in $synchronizer, found [llength $found]"
        }
        lappend stages [lindex $found 0]
    }
    set last [lindex $stages 1]

    # the bypass multiplexer behind the last stage
    lassign [reset_buffers_behind [[$last findITerm Q] getNet]] buffers loads
    set bypass ""
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
            set bypass $inst
        }
    }
    if {$bypass eq ""} {
        error "eco_reset: no scan bypass behind [$last getName]"
    }

    # the port's buffer, at the pin
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco_reset: no port $port"
    }
    set port_iterms [[$bterm getNet] getITerms]
    if {[llength $port_iterms] != 1} {
        error "eco_reset: $port drives [llength $port_iterms] pins, not its buffer alone"
    }
    set port_buffer [[lindex $port_iterms 0] getInst]
    set port_net [[$port_buffer findITerm X] getNet]
    reset_collapse $port_net $log

    set ends [concat [lmap stage $stages { $stage findITerm RESET_B }] [list [$bypass findITerm A1]]]
    foreach iterm $ends {
        if {[$iterm getNet] ne $port_net} {
            error "eco_reset: [[$iterm getInst] getName] is not on the port's buffer"
        }
    }

    lassign [centre_of $port_buffer] x0 y0
    lassign [centre_of $last] x1 y1
    set y [dbu $::reset_chain_y]
    set points [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
    set master [[ord::get_db] findMaster $::reset_chain_master]
    lassign [reset_chain $port_net $points [dbu $::reset_chain_step] $master ${synchronizer}_bypass] end count
    foreach iterm $ends {
        $iterm disconnect
        $iterm connect $end
    }
    # The port's other loads, as the BIST sequencer's own reset bypass, each take the output of the
    # chain's buffer nearest to them, so that the repair of slew and capacitance that follows does not
    # string short buffers from the pin to them (run 031: 36 buffers and 4.4 ns to the sequencer's
    # bypass in the shift mode).
    set chain {}
    for {set k 1} {$k <= $count} {incr k} {
        lappend chain [$block findInst ${synchronizer}_bypass_$k]
    }
    set moved 0
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [lsearch -exact $chain $inst] >= 0} {
            continue
        }
        lassign [centre_of $inst] xl yl
        set best [expr {abs($xl - $x0) + abs($yl - $y0)}]
        set nearest ""
        foreach buffer $chain {
            lassign [centre_of $buffer] xb yb
            set distance [expr {abs($xl - $xb) + abs($yl - $yb)}]
            if {$distance < $best} {
                set best $distance
                set nearest $buffer
            }
        }
        if {$nearest ne ""} {
            $iterm disconnect
            $iterm connect [[$nearest findITerm X] getNet]
            incr moved
        }
    }
    puts $log "reset: $port to $synchronizer and its bypass on a chain of $count $::reset_chain_master,\
        $moved other loads moved to the chain's nearest buffer,\
        [expr {[llength [$port_net getITerms]] - 2}] left on the port's buffer"
}
