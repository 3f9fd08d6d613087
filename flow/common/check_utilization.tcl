read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc micron {value} {
    expr {double($value) / $::dbu}
}

set target 53.0
set stage $::env(STAGE)
set core [$block getCoreArea]
set width [micron [$core dx]]
set height [micron [$core dy]]

set site [[lindex [$block getRows] 0] getSite]
set site_width [micron [$site getWidth]]
set row_height [micron [$site getHeight]]

# standard cells without taps, fill and decap, and the banks
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set logic_area [expr {$logic_area + $area}]
    }
}

# a planted fault: the core sized with the former 15% allowance for repair
if {[info exists ::env(PLANT)] && $::env(PLANT) eq "outline"} {
    set scale [expr {sqrt(($logic_area * 1.15 + $macro_area) / ($logic_area + $macro_area))}]
    set width [expr {$width * $scale}]
    set height [expr {$height * $scale}]
    puts "planted fault: outline with the 15% allowance"
}

set core_area [expr {$width * $height}]
set utilization [expr {100.0 * ($logic_area + $macro_area) / $core_area}]
puts [format "%s utilization %.2f%%: cells %.1f um2, banks %.1f um2, core %.3f x %.3f um (%.1f um2)" \
    $stage $utilization $logic_area $macro_area $width $height $core_area]

# rounding the core up to whole sites and rows lowers the start by at most one column and one row
if {$stage eq "start"} {
    set floor [expr {$target * $core_area / (($width + $site_width) * ($height + $row_height))}]
    if {$utilization < $floor - 1e-6 || $utilization > $target + 1e-6} {
        puts [format "FAIL starting utilization %.2f%%, outside %.2f%% to %.2f%%" $utilization $floor $target]
        exit 1
    }
    puts [format "starting utilization within %.2f%% to %.2f%%" $floor $target]
}
