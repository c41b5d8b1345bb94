source [file join [file dirname [info script]] common.tcl]

read_stage pins

# Each register is rebuilt on its scan twin under the same name and nets, since the twin has two
# more pins and a master swap refuses that. Scan data loops back from Q, so shift holds each bit,
# until the chains are stitched by location after global placement.
set block [block_of]
set scan_enable [$block findNet $env(SCAN_ENABLE)]
if {$scan_enable eq "NULL"} {
    error "no net $env(SCAN_ENABLE)"
}
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    dict set nets SCE $scan_enable
    foreach pin {Q Q_N SCE} {
        if {[dict exists $nets $pin]} {
            [$scan findITerm SCD] connect [dict get $nets $pin]
            break
        }
    }
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
puts "scan: $swapped registers on scan flip-flops"

write_stage scan
