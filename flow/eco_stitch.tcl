# scan stitching of registers that an ECO adds to a stitched database
# Each new register is cut into the link between two stitched registers of its own clock domain
# where the detour is shortest, so the chains keep their ports and ends. A chain takes no more
# than its share of the new registers plus a margin, to keep the chains' lengths balanced.

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {lgcp} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan inputs and output ports that a net reaches through buffers, inverter pairs and delay cells
proc scan_followers {net} {
    set found {}
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item current inverted
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]] && !$inverted} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {!$inverted} {
                    lappend found [list register $inst]
                }
            } elseif {[regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$} $master] && ![string match spare_* [$inst getName]]} {
                set output [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { set pin } else { continue } }] 0]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                }
            }
        }
    }
    return $found
}

# the chains from scan_in to scan_out: port -> ordered registers
proc walk_chains {block} {
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port]} {
            continue
        }
        set order {}
        set net [$bterm getNet]
        while 1 {
            set followers [scan_followers $net]
            if {[llength $followers] != 1} {
                error "eco_stitch: chain $port reaches [llength $followers] scan inputs or ports after [llength $order] registers:\
                    [lmap follower $followers { [lindex $follower 1] getName }]"
            }
            lassign [lindex $followers 0] kind object
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$port\]"} {
                    error "eco_stitch: chain $port ends on [$object getName]"
                }
                break
            }
            lappend order $object
            set net [[$object findITerm Q] getNet]
            if {[llength $order] > 100000} {
                error "eco_stitch: chain $port does not end"
            }
        }
        dict set chains $port $order
    }
    return $chains
}

proc chain_report {file chains} {
    puts $file [join {chain domain length first last} \t]
    foreach port [lsort -integer [dict keys $chains]] {
        set order [dict get $chains $port]
        set domain [clock_port_of [[lindex $order 0] findITerm CLK]]
        puts $file [join [list $port $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]] \t]
    }
}

proc link_end {links inst} {
    if {[dict exists $links $inst]} {
        return [dict get $links $inst]
    }
    return ""
}

proc manhattan {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# cheapest link of a register's domain with room, searched in widening squares of the grid, in
# the frame of stitch_registers
proc best_link {inst} {
    upvar 1 place place chain_of chain_of next next previous previous lengths lengths chain_domain chain_domain \
        grid grid grid_size grid_size limit limit domain_of domain_of
    set domain [dict get $domain_of $inst]
    set centre [dict get $place $inst]
    set column [expr {[lindex $centre 0] / $grid_size}]
    set row [expr {[lindex $centre 1] / $grid_size}]
    set best ""
    for {set reach 1} {$reach < 64} {set reach [expr {$reach * 2}]} {
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
                if {![dict exists $grid $key]} {
                    continue
                }
                foreach near [dict get $grid $key] {
                    foreach {from to} [list $near [link_end $next $near] [link_end $previous $near] $near] {
                        if {$from eq "" || $to eq ""} {
                            continue
                        }
                        set port [dict get $chain_of $from]
                        if {[dict get $chain_domain $port] ne $domain || [dict get $lengths $port] >= [dict get $limit $domain]} {
                            continue
                        }
                        set from_place [dict get $place $from]
                        set to_place [dict get $place $to]
                        set cost [expr {[manhattan $from_place $centre] + [manhattan $centre $to_place] - [manhattan $from_place $to_place]}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $from $to]
                        }
                    }
                }
            }
        }
        if {$best ne "" && $reach >= 2} {
            return $best
        }
    }
    return $best
}

# Cuts each new register into the cheapest link of its domain. The registers go in order of their
# cheapest detour, and a register cut in earlier offers its own links to the later ones.
proc stitch_registers {block registers margin log} {
    set chains [walk_chains $block]
    set place [dict create]
    set chain_of [dict create]
    set next [dict create]
    set previous [dict create]
    set lengths [dict create]
    set chain_domain [dict create]
    set grid_size [dbu 100]
    set grid [dict create]
    dict for {port order} $chains {
        dict set lengths $port [llength $order]
        dict set chain_domain $port [clock_port_of [[lindex $order 0] findITerm CLK]]
        set last ""
        foreach inst $order {
            set centre [centre_of $inst]
            dict set place $inst $centre
            dict set chain_of $inst $port
            if {$last ne ""} {
                dict set next $last $inst
                dict set previous $inst $last
            }
            set last $inst
            dict lappend grid [list [expr {[lindex $centre 0] / $grid_size}] [expr {[lindex $centre 1] / $grid_size}]] $inst
        }
    }
    puts $log "chains before stitching: [join [lmap port [lsort -integer [dict keys $lengths]] { dict get $lengths $port }] {, }]"

    # each domain's chain limit: its share of all registers, rounded up, plus the margin
    set limit [dict create]
    set domain_of [dict create]
    foreach inst $registers {
        set domain [clock_port_of [$inst findITerm CLK]]
        set ports [lmap port [dict keys $chain_domain] { if {[dict get $chain_domain $port] eq $domain} { set port } else { continue } }]
        if {![llength $ports]} {
            error "eco_stitch: [$inst getName] is clocked from '$domain', which has no chain"
        }
        dict set domain_of $inst $domain
        dict set place $inst [centre_of $inst]
    }
    foreach domain [lsort -unique [dict values $chain_domain]] {
        set ports [lmap port [dict keys $chain_domain] { if {[dict get $chain_domain $port] eq $domain} { set port } else { continue } }]
        set total [llength [lmap inst $registers { if {[dict get $domain_of $inst] eq $domain} { set inst } else { continue } }]]
        foreach port $ports {
            incr total [dict get $lengths $port]
        }
        dict set limit $domain [expr {($total + [llength $ports] - 1) / [llength $ports] + $margin}]
    }

    set waiting {}
    foreach inst $registers {
        set found [best_link $inst]
        if {$found eq ""} {
            error "eco_stitch: no link with room for [$inst getName]"
        }
        lappend waiting [list [lindex $found 0] $inst]
    }
    set inserted {}
    set longest 0
    while {[llength $waiting]} {
        set waiting [lsort -integer -index 0 $waiting]
        set waiting [lassign $waiting head]
        set inst [lindex $head 1]
        set found [best_link $inst]
        if {$found eq ""} {
            error "eco_stitch: no link with room for [$inst getName]"
        }
        # a cost that rose since it was queued goes back in line
        if {[llength $waiting] && [lindex $found 0] > [lindex $waiting 0 0]} {
            lappend waiting [list [lindex $found 0] $inst]
            continue
        }
        lassign $found cost from to
        set port [dict get $chain_of $from]

        # the link is cut at the scan input of its far end
        set scan_data [$to findITerm SCD]
        set link_net [$scan_data getNet]
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block [stored_name "[$inst getName]_scan"]]
            pin_connect [$inst findITerm Q] $output
        }
        set own [$inst findITerm SCD]
        if {[$own getNet] ne "NULL"} {
            pin_disconnect $own
        }
        pin_connect $own $link_net
        pin_disconnect $scan_data
        pin_connect $scan_data $output

        dict set next $from $inst
        dict set next $inst $to
        dict set previous $inst $from
        dict set previous $to $inst
        dict set chain_of $inst $port
        dict incr lengths $port
        set centre [dict get $place $inst]
        dict lappend grid [list [expr {[lindex $centre 0] / $grid_size}] [expr {[lindex $centre 1] / $grid_size}]] $inst
        set link [expr {max([manhattan [dict get $place $from] $centre], [manhattan $centre [dict get $place $to]])}]
        set longest [expr {max($longest, $link)}]
        lappend inserted [list $inst $from $to $port $link]
    }
    puts $log "chains after stitching: [join [lmap port [lsort -integer [dict keys $lengths]] { dict get $lengths $port }] {, }]"
    dict for {domain value} $limit {
        puts $log "chain limit of $domain: $value"
    }
    return [list $inserted $longest]
}
