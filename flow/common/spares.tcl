# Spare cells for later metal-only changes (doc/plan.rst, Spare cells).
#
# A cluster holds one tie-low cell and the eleven spares below. Every input of every spare, the
# flop's clock, data, scan data and scan enable among them, is tied to the cluster's tie cell, and
# every output is left open. Names share the prefix spare_: spare_NN_tie drives spare_NN_lo, and
# the spares are spare_NN_<type><index>. Gates and the tie cell are dont_touch, so that repair
# neither sizes nor removes them; the flop is left free, since the tree builder stops on a
# dont_touch flop, and nothing else touches a flop whose output is open.
#
# Clusters stand on a regular grid over the core and beside the logic that a change is most
# likely to touch. A point that falls on a macro, a blockage or a region (the stream port bands,
# the north stages) moves to the nearest free point within half a pitch, or is dropped.

set ::spare_prefix spare_
set ::spare_tie_master TIELOx1_ASAP7_75t_R
set ::spare_kinds {
    inv  INVx2_ASAP7_75t_R   2
    buf  BUFx2_ASAP7_75t_R   1
    nand NAND2x1_ASAP7_75t_R 2
    nor  NOR2x1_ASAP7_75t_R  2
    aoi  AOI21x1_ASAP7_75t_R 1
    oai  OAI21x1_ASAP7_75t_R 1
    xor  XOR2x2_ASAP7_75t_R  1
    dff  SDFHx1_ASAP7_75t_R  1
}

proc spare_is {inst} {
    string match "${::spare_prefix}*" [$inst getName]
}

# boxes, in database units, that no cluster may stand on: macros, blockages and regions, each
# grown by the margin
proc spare_keepouts {margin} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
    }]
}

# a cluster's row of cells, from (x, y) to the right, is free when it lies in the core and off
# every keep-out
proc spare_free {x y width keepouts} {
    set core [[ord::get_db_block] getCoreArea]
    set height [[lindex [[ord::get_db_block] getRows] 0] getSite]
    set height [$height getHeight]
    if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
        return 0
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
            return 0
        }
    }
    # on a row, which the floorplan cuts around the macros
    if {![info exists ::spare_rows]} {
        set ::spare_rows {}
        foreach row [[ord::get_db_block] getRows] {
            set box [$row getBBox]
            dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    if {[dict exists $::spare_rows $y]} {
        foreach span [dict get $::spare_rows $y] {
            lassign $span x0 x1
            if {$x0 <= $x && $x + $width <= $x1} {
                return 1
            }
        }
    }
    return 0
}

# a point on the nearest site of the row grid
proc spare_snap {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set sx [$site getWidth]
    set sy [$site getHeight]
    list [expr {[$core xMin] + int(round(double($x - [$core xMin]) / $sx)) * $sx}] \
        [expr {[$core yMin] + int(round(double($y - [$core yMin]) / $sy)) * $sy}]
}

# the free point nearest to (x, y), searched on steps of a row height out to limit, or {}
proc spare_nearest_free {x y width keepouts limit} {
    set step [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    if {[spare_free $x $y $width $keepouts]} {
        return [list $x $y]
    }
    set best {}
    set best_distance [expr {$limit + 1}]
    for {set ring 1} {$ring * $step <= $limit} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $dy * $step}]
                set distance [expr {hypot($px - $x, $py - $y)}]
                if {$distance < $best_distance && [spare_free $px $py $width $keepouts]} {
                    set best [list $px $py]
                    set best_distance $distance
                }
            }
        }
        if {$best ne {} && $best_distance <= $ring * $step} {
            break
        }
    }
    return $best
}

proc spare_cluster_width {} {
    set db [ord::get_db]
    set width 0
    foreach {kind master count} $::spare_kinds {
        incr width [expr {$count * ([[$db findMaster $master] getWidth] + [[$db findMaster $::spare_tie_master] getWidth])}]
    }
    return $width
}

# one cluster, its cells side by side in one row from (x, y); legal placement spreads them later.
# Each spare has a tie cell of its own, spare_NN_<type><index>_tie, which drives its inputs through
# the net spare_NN_<type><index>_lo: a tie cell that holds many pins and much wire is a load that
# repair would have to work round.
proc spare_cluster {index x y} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set prefix [format "%s%02d_" $::spare_prefix $index]
    set tie_master [$db findMaster $::spare_tie_master]
    set cells {}
    foreach {kind master count} $::spare_kinds {
        for {set n 0} {$n < $count} {incr n} {
            set name ${prefix}${kind}$n
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set low [odb::dbNet_create $block ${name}_lo]
            foreach term [$tie getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $low
                }
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    $term connect $low
                }
            }
            $low setDoNotTouch 1
            lappend cells $tie $inst
        }
    }
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {![string match SDF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    return $cells
}

# the median location of a set of placed cells
proc spare_median {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        return {}
    }
    set middle [expr {[llength $xs] / 2}]
    list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}

# placed standard cells whose names match any of the patterns
proc spare_cells_named {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# the cells that drive the given input terms, through the given number of levels of logic
proc spare_fanin_cells {iterms levels} {
    set found {}
    set seen {}
    set terms $iterms
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach term $terms {
            set net [$term getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                lappend found $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next $input
                    }
                }
            }
        }
        set terms $next
    }
    return $found
}

# Places the clusters: a regular grid of pitch_x by pitch_y microns over the core, or over the
# given area (x0 y0 x1 y1 in database units), then one cluster for each target, given as
# {label cells}, at the median of its cells. Prints one line a
# cluster and returns the number of clusters.
proc place_spares {pitch_x pitch_y targets {area {}}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    if {$area eq {}} {
        set area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    }
    lassign $area area_x0 area_y0 area_x1 area_y1

    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set keepouts [spare_keepouts [expr {2 * $row_height}]]
    # every cluster, targeted ones too, stays inside the area
    lappend keepouts [list [$core xMin] [$core yMin] [$core xMax] [expr {$area_y0 + $row_height}]] \
        [list [$core xMin] [expr {$area_y1 - $row_height}] [$core xMax] [$core yMax]] \
        [list [$core xMin] [$core yMin] [expr {$area_x0 + $row_height}] [$core yMax]] \
        [list [expr {$area_x1 - $row_height}] [$core yMin] [$core xMax] [$core yMax]]
    set width [spare_cluster_width]
    set px [expr {int($pitch_x * $dbu)}]
    set py [expr {int($pitch_y * $dbu)}]
    set limit [expr {min($px, $py) / 2}]

    set points {}
    set columns [expr {int(ceil(double($area_x1 - $area_x0) / $px))}]
    set rows [expr {int(ceil(double($area_y1 - $area_y0) / $py))}]
    set step_x [expr {($area_x1 - $area_x0) / $columns}]
    set step_y [expr {($area_y1 - $area_y0) / $rows}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$area_x0 + $column * $step_x + $step_x / 2 - $width / 2}]
            set y [expr {$area_y0 + $row * $step_y + $step_y / 2}]
            set point [spare_nearest_free {*}[spare_snap $x $y] $width $keepouts $limit]
            if {$point eq {}} {
                puts [format "spares: grid point %.1f %.1f has no free place within %.1f um, dropped" \
                    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($limit) / $dbu}]]
                continue
            }
            lappend points [list "grid $row,$column" {*}$point]
            lassign $point x y
            lappend keepouts [list [expr {$x - $row_height}] [expr {$y - $row_height}] \
                [expr {$x + $width + $row_height}] [expr {$y + 2 * $row_height}]]
        }
    }
    foreach {label cells} $targets {
        set median [spare_median $cells]
        if {$median eq {}} {
            error "spares: no placed cell found for $label"
        }
        lassign $median x y
        set point [spare_nearest_free {*}[spare_snap [expr {$x - $width / 2}] $y] $width $keepouts [expr {4 * $limit}]]
        if {$point eq {}} {
            error "spares: no free place near $label"
        }
        lappend points [list "$label ([llength $cells] cells)" {*}$point]
        lassign $point x y
        lappend keepouts [list [expr {$x - $row_height}] [expr {$y - $row_height}] \
            [expr {$x + $width + $row_height}] [expr {$y + 2 * $row_height}]]
    }

    set index 0
    foreach point $points {
        lassign $point label x y
        spare_cluster $index $x $y
        puts [format "spares: cluster %02d at %.2f %.2f, %s" $index [expr {double($x) / $dbu}] \
            [expr {double($y) / $dbu}] $label]
        incr index
    }
    global_connect
    set count 0
    foreach {kind master number} $::spare_kinds {
        incr count $number
    }
    puts "spares: $index clusters, [expr {$index * $count}] spare cells and as many tie cells"
    return $index
}
