source flow/common/kit.tcl

set build $::env(BUILD)
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bumps sit where the M9 strap groups over the bump columns cross the M8 groups over the rows,
# VDD where column and row numbers add up to an even number, and each feeds its own net at points
# along its M9 straps inside the pad
set pad_size 16.0
set pad_points {-6.0 -3.0 0.0 3.0 6.0}

set straps {M8 {} M9 {}}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer eq "M9"} {
                dict lappend straps M9 [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] $name]
            } elseif {$layer eq "M8"} {
                dict lappend straps M8 [list [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}] $name]
            }
        }
    }
}

# straps closer than half a pad belong to one bump row or column
proc groups {straps} {
    set found {}
    set group {}
    foreach strap [lsort -real -index 0 $straps] {
        if {[llength $group] && [lindex $strap 0] - [lindex $group end 0] > $::pad_size / 2} {
            lappend found $group
            set group {}
        }
        lappend group $strap
    }
    if {[llength $group]} {
        lappend found $group
    }
    return $found
}

set columns [groups [dict get $straps M9]]
set rows [groups [dict get $straps M8]]
if {![llength $columns] || ![llength $rows]} {
    error "no bump straps on M8 and M9"
}

set points {VDD {} VSS {}}
set column 0
foreach group $columns {
    set row 0
    foreach band $rows {
        set y [expr {([lindex $band 0 0] + [lindex $band end 0]) / 2}]
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        foreach strap $group {
            if {[lindex $strap 1] ne $net} continue
            foreach offset $pad_points {
                dict lappend points $net [format {["M9", %.3f, %.3f]} [lindex $strap 0] [expr {$y + $offset}]]
            }
        }
        incr row
    }
    incr column
}

set channel [open $build/power_sources.toml w]
puts $channel "# [llength $columns] x [llength $rows] bumps, fed on M9"
foreach net {VDD VSS} {
    puts $channel "power.sources.$net = \[\n    [join [dict get $points $net] ",\n    "],\n\]"
}
close $channel
puts "feed points: [llength [dict get $points VDD]] on VDD, [llength [dict get $points VSS]] on VSS"
