if {![info exists scan_chain_report]} {
    error "stitch: set scan_chain_report to the path of the chain report"
}

# scan ports of each clock domain
set chain_ports {
    sample_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
    fabric_clk {14 15}
}

set block [block_of]

proc signal_inputs {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Walk back from a net through cells of one input, and say what drives it: an input port, a tie
# cell, a register's output, a clock gate's output, or other logic.
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port $bterm]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return {none {}}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        set inputs [signal_inputs $inst]
        if {[$master findMTerm SCD] ne "NULL"} {
            return [list register $inst]
        }
        if {[$master getName] eq $::env(CLOCK_GATE_CELL)} {
            return [list gate $inst]
        }
        if {[llength $inputs] == 0} {
            return [list tie $inst]
        }
        if {[llength $inputs] > 1} {
            return [list logic $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {none {}}
}

# clock port behind a clock pin, through buffers and clock gates
proc clock_domain {iterm} {
    set net [$iterm getNet]
    while {1} {
        lassign [net_source $net] kind object
        switch $kind {
            port {
                return [$object getName]
            }
            gate {
                set net [[$object findITerm CLK] getNet]
            }
            default {
                return ""
            }
        }
    }
}

# scan flip-flops by domain, with their centres
set domains {}
set unclocked {}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    # spare flip-flops stay out of the chains (flow/spares.tcl)
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {![dict exists $chain_ports $domain]} {
        lappend unclocked [$inst getName]
        continue
    }
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend domains $domain [list $x $y $inst]
    dict set registers $inst $domain
}
if {[llength $unclocked] > 0} {
    error "stitch: [llength $unclocked] scan flip-flops reach no scan clock port, such as [lrange $unclocked 0 4]"
}

# A synchronizer's first stage must not end a chain, because its output may then feed nothing
# but the second stage. A first stage takes its data from the other domain or a pin, or, in a
# reset synchronizer, has constant data and its reset straight from a pin.
proc first_stage {inst domain registers} {
    lassign [net_source [[$inst findITerm D] getNet]] kind object
    switch $kind {
        port {
            return 1
        }
        register {
            return [expr {[dict get $registers $object] ne $domain}]
        }
        tie {
            lassign [net_source [[$inst findITerm RESET_B] getNet]] reset_kind
            return [expr {$reset_kind eq "port"}]
        }
    }
    return 0
}

# Order one part of a band in horizontal strips, boustrophedon, north or south. The strip
# height balances the run along a strip against the step between strips.
proc serpentine {points direction row_height} {
    if {[llength $points] == 0} {
        return {}
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1.0)}]
    set strip [expr {max(sqrt(3.0 * $width * $height / [llength $points]), $row_height)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set strips [expr {int($height / $strip) + 1}]
    set keyed {}
    foreach point $points {
        lassign $point x y
        set index [expr {min(int(($y - $bottom) / $strip), $strips - 1)}]
        if {$direction eq "south"} {
            set index [expr {$strips - 1 - $index}]
        }
        if {$direction eq "north"} {
            set eastward [expr {($strips - 1 - $index) % 2 == 0}]
        } else {
            set eastward [expr {$index % 2 == 0}]
        }
        lappend keyed [list $index [expr {$eastward ? $x : -$x}] $point]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap key $keyed { lindex $key 2 }]
}

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Each domain is cut into bands of equal count from west to east, one band a chain. A chain
# runs north through the west half of its band and back south through the east half, so both
# of its ends lie near the south edge, where the scan pins are.
set chains {}
dict for {domain ports} $chain_ports {
    if {![dict exists $domains $domain]} {
        error "stitch: no scan flip-flops on $domain"
    }
    set points [lsort -real -index 0 [dict get $domains $domain]]
    set count [llength $points]
    set bands [llength $ports]
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set members [lrange $points $first $last]
        set middle [expr {[llength $members] / 2}]
        set order [concat \
            [serpentine [lrange $members 0 [expr {$middle - 1}]] north $row_height] \
            [serpentine [lrange $members $middle end] south $row_height]]
        set order [lmap point $order { lindex $point 2 }]

        # move the nearest other register to the end in place of a first stage
        set end [expr {[llength $order] - 1}]
        set index $end
        while {$index >= 0 && [first_stage [lindex $order $index] $domain $registers]} {
            incr index -1
        }
        if {$index < 0} {
            error "stitch: chain of scan port [lindex $ports $band] holds only first stages"
        }
        if {$index != $end} {
            set keep [lindex $order $index]
            set order [concat [lreplace $order $index $index] [list $keep]]
        }
        dict set chains [lindex $ports $band] [list $domain $order]
    }
}

proc output_net {inst name} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block_of] $name]
        $iterm connect $net
    }
    return $net
}

# stitch, scan_in to SCD, Q to the next SCD
dict for {port chain} $chains {
    lassign $chain domain order
    set input [[block_of] findBTerm "scan_in\[$port\]"]
    if {$input eq "NULL"} {
        error "stitch: no port scan_in\[$port\]"
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $input connect $net
    }
    set index 0
    foreach inst $order {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $net
        set net [output_net $inst "scan_chain_${port}_$index"]
        incr index
    }
    dict set chains $port [list $domain $order $net]
}

# The RTL ties scan_out low, through buffers. The last Q takes the place of the constant in
# front of the buffers, and cells left without loads are removed.
dict for {port chain} $chains {
    lassign $chain domain order last_net
    set output [$block findBTerm "scan_out\[$port\]"]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "stitch: no net on port scan_out\[$port\]"
    }
    set sink $output
    set net [$output getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "stitch: scan_out\[$port\] has no driver"
        }
        # A buffer that placement repair put on the shared tie net drives other ports too, so the walk
        # stops at a net with more than one load.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            break
        }
        set master [[$driver getInst] getMaster]
        if {[llength [signal_inputs [$driver getInst]]] != 1 || ![[get_lib_cells [$master getName]] is_buffer]} {
            break
        }
        set sink [lindex [signal_inputs [$driver getInst]] 0]
        set net [$sink getNet]
    }
    if {[lindex [net_source $net] 0] ne "tie"} {
        error "stitch: scan_out\[$port\] is not tied off"
    }
    $sink disconnect
    $sink connect $last_net
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal]} {
            break
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[llength $inputs] > 1} {
            break
        }
        set next [expr {[llength $inputs] == 0 ? "NULL" : [[lindex $inputs 0] getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
}

# chain report
set file [open $scan_chain_report w]
puts $file [join {chain domain length first last} \t]
dict for {port chain} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $chain domain order
    puts $file [join [list $port $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
}
close $file
puts "stitch: [dict size $chains] chains of [dict size $registers] scan flip-flops, report in $scan_chain_report"
