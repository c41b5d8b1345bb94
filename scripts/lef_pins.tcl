read_lef $env(TECH_LEF)
read_lef $env(LEF_INPUT)

set master [[ord::get_db] findMaster $env(DESIGN)]
if {$master eq "NULL"} {
    error "lef pins: no macro $env(DESIGN) in $env(LEF_INPUT)"
}
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $unit}]
set height [expr {double([$master getHeight]) / $unit}]

# one line a pin shape, then one a blocked layer, in microns
set file [open $env(LEF_TABLE) w]
puts $file [format "size %.3f %.3f %s" $width $height [$master getType]]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts $file [format "pin %s %s %s %s %.3f %.3f %.3f %.3f" [$mterm getName] [$mterm getIoType] \
                [$mterm getSigType] [[$box getTechLayer] getName] [expr {double([$box xMin]) / $unit}] \
                [expr {double([$box yMin]) / $unit}] [expr {double([$box xMax]) / $unit}] \
                [expr {double([$box yMax]) / $unit}]]
        }
    }
}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
        puts $file [format "blockage %s %.3f %.3f %.3f %.3f" [$layer getName] [expr {double([$box xMin]) / $unit}] \
            [expr {double([$box yMin]) / $unit}] [expr {double([$box xMax]) / $unit}] \
            [expr {double([$box yMax]) / $unit}]]
    }
}
close $file
