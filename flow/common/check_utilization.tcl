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
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set logic_area [expr {$logic_area + $area}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + $area}]
            incr spares
        }
    }
}

# With the spare cells, which come in after global placement, the start is the scan netlist of
# START_DEF and the spare and tie cells of this database.
if {$stage eq "start_spares"} {
    # a planted fault: five times the spare cells
    if {[info exists ::env(PLANT)] && $::env(PLANT) eq "spares"} {
        set spare_area [expr {5 * $spare_area}]
        puts "planted fault: five times the spare cells"
    }
    set db [ord::get_db]
    set logic_area $spare_area
    set macro_area 0.0
    set source [open $::env(START_DEF)]
    set components 0
    while {[gets $source line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set components 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
            set master [$db findMaster $master_name]
            set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
            if {[$master isBlock]} {
                set macro_area [expr {$macro_area + $area}]
            } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
                set logic_area [expr {$logic_area + $area}]
            }
        }
    }
    close $source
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
set bare [expr {100.0 * ($logic_area - $spare_area + $macro_area) / $core_area}]
puts [format "%s utilization without the %d spare and tie cells (%.1f um2): %.2f%%" $stage $spares $spare_area $bare]

# rounding the core up to whole sites and rows lowers the start by at most one column and one row
if {$stage eq "start"} {
    set floor [expr {$target * $core_area / (($width + $site_width) * ($height + $row_height))}]
    if {$utilization < $floor - 1e-6 || $utilization > $target + 1e-6} {
        puts [format "FAIL starting utilization %.2f%%, outside %.2f%% to %.2f%%" $utilization $floor $target]
        exit 1
    }
    puts [format "starting utilization within %.2f%% to %.2f%%" $floor $target]
}

# with the spare cells the start stays at 53% within half a point
if {$stage eq "start_spares"} {
    if {$spares == 0 || $utilization < $target - 0.5 || $utilization > $target + 0.5} {
        puts [format "FAIL starting utilization with %d spare and tie cells %.2f%%, outside %.2f%% to %.2f%%" \
            $spares $utilization [expr {$target - 0.5}] [expr {$target + 0.5}]]
        exit 1
    }
    puts [format "starting utilization with the spares within %.2f%% to %.2f%%" [expr {$target - 0.5}] [expr {$target + 0.5}]]
}
