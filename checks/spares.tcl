source flow/common/spares.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set distance_limit $::env(MAX_DISTANCE)
set cluster_count $::env(CLUSTERS)
set faults {}

proc micron {value} {
    expr {double($value) / $::dbu}
}

proc fault {text} {
    lappend ::faults $text
}

proc is_spare {name} {
    regexp "^${::spare_prefix}(\\d+)_(\[a-z\]+)(\\d+)(_tie)?\$" $name
}

proc cluster_of {name} {
    regexp "^${::spare_prefix}(\\d+)_" $name -> index
    scan $index %d
}

proc physical {master} {
    expr {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spares of a cluster, by name
proc cluster_insts {index} {
    set prefix [format "%s%02d_" $::spare_prefix $index]
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[string match ${prefix}* [$inst getName]] ? $inst : [continue]}
    }
}

# Planted faults, made in memory before the check. The spares and their nets are dont_touch, which
# each fault clears first, as a real change must.
proc plant_output {} {
    set block [ord::get_db_block]
    set spare {}
    set target {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$spare eq {} && [is_spare $name] && ![string match *_tie $name]} {
            set spare $inst
        }
        if {$target eq {} && ![string match ${::spare_prefix}* $name] && ![[$inst getMaster] isBlock]} {
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set target [$term getNet]
                    break
                }
            }
        }
    }
    if {$spare eq {} || $target eq {}} {
        error "no spare or no working net to plant the fault on"
    }
    $spare setDoNotTouch 0
    foreach term [$spare getITerms] {
        if {[$term isOutputSignal]} {
            $term connect $target
            puts "planted: [$spare getName]/[[$term getMTerm] getName] connected to [$target getName]"
            return
        }
    }
}

# The cluster taken out is the one whose loss leaves some cell farthest from the other clusters,
# so that the distance check is tried as hard as the count.
proc plant_cluster {} {
    set block [ord::get_db_block]
    set points {}
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[is_spare $name]} {
            if {[string match *_tie $name]} continue
            dict lappend points [cluster_of $name] [centre $inst]
        } elseif {![[$inst getMaster] isBlock] && ![physical $master]} {
            lappend cells [centre $inst]
        }
    }
    if {[dict size $points] < 2} {
        error "too few clusters to plant the fault on"
    }
    set worst -1
    set chosen {}
    foreach cell $cells {
        lassign $cell x y
        set nearest {}
        set first 1e30
        set second 1e30
        dict for {index centres} $points {
            set best 1e30
            foreach point $centres {
                lassign $point px py
                set best [expr {min($best, hypot($px - $x, $py - $y))}]
            }
            if {$best < $first} {
                set second $first
                set first $best
                set nearest $index
            } elseif {$best < $second} {
                set second $best
            }
        }
        if {$second > $worst} {
            set worst $second
            set chosen $nearest
        }
    }
    set removed [cluster_insts $chosen]
    foreach inst $removed {
        $inst setDoNotTouch 0
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch 0
            }
        }
    }
    foreach inst $removed {
        odb::dbInst_destroy $inst
    }
    puts [format "planted: cluster %02d removed (%d cells), a cell %.1f um from the next cluster" $chosen \
        [llength $removed] [micron $worst]]
}

# an input of a spare taken off its tie cell and put on a working net
proc plant_tie {} {
    set block [ord::get_db_block]
    set target {}
    foreach inst [$block getInsts] {
        if {[string match ${::spare_prefix}* [$inst getName]] || [[$inst getMaster] isBlock]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set target [$term getNet]
                break
            }
        }
        if {$target ne {}} break
    }
    set spare [$block findInst [format "%s%02d_nand0" $::spare_prefix 0]]
    if {$spare eq "NULL" || $target eq {}} {
        error "no spare or no working net to plant the fault on"
    }
    set term [$spare findITerm B]
    $spare setDoNotTouch 0
    [$term getNet] setDoNotTouch 0
    $term disconnect
    $term connect $target
    puts "planted: [$spare getName]/B connected to [$target getName]"
}

# a spare moved onto the first macro
proc plant_keepout {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set spare [$block findInst [format "%s%02d_dff0" $::spare_prefix 0]]
            if {$spare eq "NULL"} {
                error "no spare to plant the fault on"
            }
            $spare setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            puts "planted: [$spare getName] moved onto [$inst getName]"
            return
        }
    }
}

if {[info exists ::env(PLANT)] && $::env(PLANT) ne ""} {
    switch $::env(PLANT) {
        output { plant_output }
        cluster { plant_cluster }
        tie { plant_tie }
        keepout { plant_keepout }
        default { error "unknown planted fault $::env(PLANT)" }
    }
}

# declared kinds
set kinds {}
foreach {kind master count} $::spare_kinds {
    lappend kinds $kind
    dict set declared $kind $count
    dict set declared_master $kind $master
}

# Inventory by cluster and kind. A spare must have the declared function and threshold, but repair
# may size the flop, which is not kept from it.
set drive {x[0-9p]+_}
set spares {}
set ties {}
set clusters {}
set masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${::spare_prefix}* $name]} continue
    if {![regexp "^${::spare_prefix}(\\d+)_(\[a-z\]+)(\\d+)(_tie)?\$" $name -> index kind number tie]} {
        fault "$name does not follow ${::spare_prefix}NN_<kind><index>"
        continue
    }
    set index [scan $index %d]
    set master [[$inst getMaster] getName]
    if {$tie ne ""} {
        lappend ties $inst
        dict update clusters $index cluster {
            dict incr cluster ties
        }
        if {![string match TIELO* $master]} {
            fault "$name is a $master, not a tie-low cell"
        }
        continue
    }
    if {![dict exists $declared $kind]} {
        fault "$name is of no declared kind"
        continue
    }
    lappend spares $inst
    dict update clusters $index cluster {
        dict incr cluster $kind
    }
    dict incr masters $kind,$master
    if {[regsub $drive $master _] ne [regsub $drive [dict get $declared_master $kind] _]} {
        fault "$name is a $master, not a [dict get $declared_master $kind]"
    }
}

# counts per cluster
for {set index 0} {$index < $cluster_count} {incr index} {
    if {![dict exists $clusters $index]} {
        fault [format "cluster %02d is missing" $index]
        continue
    }
    set cluster [dict get $clusters $index]
    set spare_total 0
    foreach kind $kinds {
        set found [expr {[dict exists $cluster $kind] ? [dict get $cluster $kind] : 0}]
        incr spare_total $found
        if {$found != [dict get $declared $kind]} {
            fault [format "cluster %02d holds %d %s, not %d" $index $found $kind [dict get $declared $kind]]
        }
    }
    set tie_total [expr {[dict exists $cluster ties] ? [dict get $cluster ties] : 0}]
    if {$tie_total != $spare_total} {
        fault [format "cluster %02d holds %d tie cells for %d spares" $index $tie_total $spare_total]
    }
}
foreach index [dict keys $clusters] {
    if {$index >= $cluster_count} {
        fault [format "cluster %02d is beyond the %d expected" $index $cluster_count]
    }
}

# every input on a tie-low net of its own cluster, every output open
foreach inst $spares {
    set name [$inst getName]
    set cluster [cluster_of $name]
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        set net [$term getNet]
        if {[$term isOutputSignal]} {
            if {$net ne "NULL"} {
                fault "$name/$pin drives [$net getName]"
            }
            continue
        }
        if {![$term isInputSignal]} continue
        if {$net eq "NULL"} {
            fault "$name/$pin is open"
            continue
        }
        set drivers {}
        set strangers {}
        foreach other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {[$other isOutputSignal]} {
                lappend drivers "$other_name/[[$other getMTerm] getName]"
                if {![string match TIELO* [[[$other getInst] getMaster] getName]]} {
                    lappend strangers $other_name
                }
            }
            if {![is_spare $other_name] || [cluster_of $other_name] != $cluster} {
                lappend strangers $other_name
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend strangers "port [[lindex [$net getBTerms] 0] getName]"
        }
        if {[llength $drivers] != 1} {
            fault "$name/$pin is on [$net getName] with [llength $drivers] drivers"
        }
        if {[llength $strangers]} {
            fault "$name/$pin is on [$net getName], which reaches [lindex [lsort -unique $strangers] 0]"
        }
    }
}

# placed, and off macros, blockages and regions
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keepouts [$inst getBBox] "macro [$inst getName]"
    }
}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox] "blockage"
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts $box "region [$region getName]"
    }
}
foreach inst [concat $spares $ties] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
        fault "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    foreach {keepout label} $keepouts {
        if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
            [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
            fault [format "%s at %.2f %.2f lies on %s" [$inst getName] [micron [$box xMin]] [micron [$box yMin]] $label]
        }
    }
}

# distance from every working cell to the nearest spare of each kind
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${::spare_prefix}* [$inst getName]] || [[$inst getMaster] isBlock] || [physical $master]} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
    lappend cells [list {*}[centre $inst] [$inst getName]]
}
foreach kind $kinds {
    dict set points $kind {}
}
foreach inst $spares {
    regexp "^${::spare_prefix}\\d+_(\[a-z\]+)" [$inst getName] -> kind
    dict lappend points $kind [centre $inst]
}
if {![llength $cells]} {
    fault "no placed working cell to measure from"
}
foreach kind $kinds {
    set centres [dict get $points $kind]
    if {![llength $centres]} {
        fault "no $kind spare is placed"
        dict set largest $kind [list - -]
        continue
    }
    set worst 0.0
    set where -
    foreach cell $cells {
        lassign $cell x y name
        set best 1e30
        foreach point $centres {
            lassign $point px py
            set best [expr {min($best, hypot($px - $x, $py - $y))}]
        }
        if {$best > $worst} {
            set worst $best
            set where [format "%.2f %.2f %s" [micron $x] [micron $y] $name]
        }
    }
    set worst [micron $worst]
    dict set largest $kind [list [format "%.1f um" $worst] $where]
    if {$worst > $distance_limit} {
        fault [format "the nearest %s is %.1f um from the cell at %s, over %s um" $kind $worst $where $distance_limit]
    }
}

# report
set lines {}
lappend lines [format "spares %s: %d clusters of %d expected, %d spares and %d tie cells, %d working cells measured, limit %s um" \
    $design [dict size $clusters] $cluster_count [llength $spares] [llength $ties] [llength $cells] $distance_limit]
lappend lines [format "%-5s %-22s %6s  %-11s %9s  %s" kind master count "per cluster" "largest" "farthest cell (um)"]
foreach kind $kinds {
    set count 0
    set used {}
    dict for {key number} $masters {
        lassign [split $key ,] key_kind master
        if {$key_kind eq $kind} {
            incr count $number
            lappend used $master
        }
    }
    set numbers [lsort -integer -unique [lmap index [dict keys $clusters] {
        expr {[dict exists $clusters $index $kind] ? [dict get $clusters $index $kind] : 0}
    }]]
    set range [expr {[llength $numbers] > 1 ? "[lindex $numbers 0] to [lindex $numbers end]" : [lindex $numbers 0]}]
    if {$range eq ""} {
        set range 0
    }
    lassign [dict get $largest $kind] distance where
    lappend lines [format "%-5s %-22s %6d  %-11s %9s  %s" $kind [join [lsort $used] ,] $count \
        "$range (of [dict get $declared $kind])" $distance $where]
}
set shown 0
foreach text $faults {
    if {[incr shown] > 20} {
        lappend lines "FAIL spares $design: [expr {[llength $faults] - 20}] more"
        break
    }
    lappend lines "FAIL spares $design: $text"
}
if {![llength $faults]} {
    lappend lines "PASS spares $design"
}
set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $faults]} {
    exit 1
}
