# Scan flops of the design. The spare flops (prefix spare_, flow/common/spares.tcl) are left out
# as non-functional: their clock, data and scan pins are tied low and no chain holds them.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc spare_flop_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

proc skipped_by {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Any flop that has no twin and is not skipped is an error, because it would stay out of the
# chains unseen.
proc scan_swap {enable_port skip_patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $master -> size suffix]} {
            if {[regexp {^(DFF|SDFL|ASYNC_DFF|DHL|DLL)} $master] && ![skipped_by $inst $skip_patterns]} {
                error "[$inst getName] ($master) has no scan twin"
            }
            continue
        }
        if {[skipped_by $inst $skip_patterns]} {
            incr kept
            continue
        }
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster SDFH${size}$suffix] ${name}.scan]
        $twin setLocation {*}[$inst getLocation]
        $twin setOrient [$inst getOrient]
        $twin setPlacementStatus [$inst getPlacementStatus]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $enable
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }
    puts "scan swap: $swapped flops swapped, $kept left out"
    return $swapped
}

# clock port behind a clock pin
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm [$cell findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$cell findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# serpentine order by bands
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
    return [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 3}]
}

proc remove_dead_drivers {net} {
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set cell [$term getInst]
        set loads 0
        foreach out [$cell getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set outnet [$out getNet]
                incr loads [expr {[llength [$outnet getITerms]] - 1 + [llength [$outnet getBTerms]]}]
            }
        }
        if {$loads} continue
        set inputs {}
        foreach in [$cell getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                lappend inputs [$in getNet]
            }
        }
        set outnets [lmap out [$cell getITerms] {expr {[$out isOutputSignal] ? [$out getNet] : "NULL"}}]
        odb::dbInst_destroy $cell
        foreach outnet $outnets {
            if {$outnet ne "NULL" && ![llength [$outnet getITerms]] && ![llength [$outnet getBTerms]]} {
                odb::dbNet_destroy $outnet
            }
        }
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
}

# Stitches the scan flops into chains from in_port[i] to out_port[i], over the scan inputs that
# are still free. Each domain of a clock port gets chains in proportion to its flops. SDFH has
# only QN, so the chains invert. The last QN reaches its scan output through an AND with the
# enable, which keeps the output low in functional mode.
proc scan_stitch {in_port out_port enable_port gate_master max_length} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set gate [$db findMaster $gate_master]
    set row [[lindex [$block getRows] 0] getSite]
    set band [expr {4 * [$row getHeight]}]

    # scan inputs not yet used by a block below
    set ins {}
    foreach bterm [$block getBTerms] {
        if {[string match "${in_port}\\\[*" [$bterm getName]] && ![llength [[$bterm getNet] getITerms]]} {
            lappend ins [$bterm getName]
        }
    }
    set ins [lsort -dictionary $ins]
    set count [llength $ins]

    set domains {}
    foreach inst [scan_flops] {
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "[$inst getName] is already stitched"
        }
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
    if {[dict exists $domains ""]} {
        error "[llength [dict get $domains {}]] scan flops have no clock port, such as [[lindex [dict get $domains {}] 0] getName]"
    }
    set total [tcl::mathop::+ {*}[lmap {clock flops} $domains {llength $flops}]]
    if {[dict size $domains] > $count} {
        error "[dict size $domains] clock domains for $count chains"
    }

    # chains per domain, at least one each, the rest by size
    set shares {}
    set left $count
    foreach {clock flops} $domains {
        dict set shares $clock 1
        incr left -1
    }
    while {$left > 0} {
        set worst ""
        set worst_length 0
        foreach {clock flops} $domains {
            set length [expr {double([llength $flops]) / [dict get $shares $clock]}]
            if {$length > $worst_length} {
                set worst $clock
                set worst_length $length
            }
        }
        dict incr shares $worst
        incr left -1
    }

    set chain 0
    set report {}
    foreach clock [lsort [dict keys $domains]] {
        set ordered [serpentine [dict get $domains $clock] $band]
        set chains [dict get $shares $clock]
        set size [llength $ordered]
        for {set part 0} {$part < $chains} {incr part} {
            set first [expr {$part * $size / $chains}]
            set last [expr {($part + 1) * $size / $chains - 1}]
            set members [lrange $ordered $first $last]
            if {[llength $members] > $max_length} {
                error "chain $chain would hold [llength $members] flops, over $max_length"
            }
            set index [regsub {.*\[([0-9]+)\]$} [lindex $ins $chain] {\1}]
            set source [[$block findBTerm "${in_port}\[$index\]"] getNet]
            foreach inst $members {
                [$inst findITerm SI] connect $source
                set source [[$inst findITerm QN] getNet]
                if {$source eq "NULL"} {
                    set source [odb::dbNet_create $block "[$inst getName].scan_qn"]
                    [$inst findITerm QN] connect $source
                }
            }

            set port [$block findBTerm "${out_port}\[$index\]"]
            set outnet [$port getNet]
            if {[llength [$outnet getBTerms]] > 1} {
                set outnet [odb::dbNet_create $block "${out_port}_${index}_gated"]
                $port connect $outnet
            }
            foreach term [$outnet getITerms] {
                if {[$term isOutputSignal]} {
                    $term disconnect
                    set dead [odb::dbNet_create $block "${out_port}_${index}_tie"]
                    $term connect $dead
                    remove_dead_drivers $dead
                }
            }
            set and [odb::dbInst_create $block $gate "scan_out_gate_$index"]
            set pins [lmap term [$and getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
            [lindex $pins 0] connect $enable
            [lindex $pins 1] connect $source
            foreach term [$and getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $outnet
                }
            }
            lassign [[lindex $members end] getLocation] x y
            $and setLocation $x $y
            $and setPlacementStatus PLACED

            lappend report "chain $index: [llength $members] flops on $clock"
            incr chain
        }
    }
    if {$chain != $count} {
        error "$count scan inputs but only $chain chains"
    }
    puts "scan stitch: $total flops in $chain chains"
    puts [join $report \n]
}

# scan pins and chain ends behind buffers
proc scan_successors {net gate_prefix} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach term [$current getITerms] {
            if {![$term isInputSignal]} continue
            set cell [$term getInst]
            set master [[$cell getMaster] getName]
            if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
                lappend found $cell
            } elseif {[string match "${gate_prefix}*" [$cell getName]]} {
                lappend found $cell
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$cell getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Follows each chain from its scan input to its scan output and fails on a break, a fork or a
# scan flop that no chain reaches. Chains that run into a hardened block are its own.
proc scan_check {in_port out_port gate_prefix} {
    set block [ord::get_db_block]
    set reached 0
    foreach bterm [$block getBTerms] {
        if {![string match "${in_port}\\\[*" [$bterm getName]]} continue
        set index [regsub {.*\[([0-9]+)\]$} [$bterm getName] {\1}]
        set net [$bterm getNet]
        set blocks [lmap term [$net getITerms] {expr {[[[$term getInst] getMaster] isBlock] ? 1 : [continue]}}]
        if {[llength $blocks]} continue
        set length 0
        while 1 {
            set next [scan_successors $net $gate_prefix]
            if {[llength $next] != 1} {
                error "chain $index breaks or forks after $length flops ([llength $next] successors)"
            }
            set cell [lindex $next 0]
            if {![string match SDFH* [[$cell getMaster] getName]]} break
            incr length
            set net [[$cell findITerm QN] getNet]
        }
        set ends [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}]
        set port [lindex [lmap bterm [[lindex $ends 0] getBTerms] {$bterm getName}] 0]
        if {$port ne "${out_port}\[$index\]"} {
            error "chain $index ends on $port"
        }
        incr reached $length
    }
    set total [llength [scan_flops]]
    if {$reached != $total} {
        error "the chains hold $reached of $total scan flops"
    }
    puts "scan check: $total flops, every chain whole; [spare_flop_count] spare flops left out"
}

# The driver of the net at an instance's clock pin: a leaf buffer or a clock gate of the tree.
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [[$term getInst] getName]
        }
    }
    return ""
}

# Orders each chain of the design's own flops again once the clock tree stands, so that flops that
# share the cell driving their clock pins (a leaf buffer or a clock gate) follow each other, since a
# scan path has no logic and its hold is set by the skew between neighbours alone. The chains keep
# their flops, ports, clocks and lengths; a walk from each chain's first flop takes the nearest flop
# of the same group next and, once the group is done, the nearest of the others. Chains that run into a
# hardened block are left as they stand, and so is a chain of another clock than the one given. The
# buffers that fed only scan inputs are taken out. Returns the number of chain links between two
# groups, before and after.
proc scan_reorder_by_clock {in_port gate_prefix clock} {
    set block [ord::get_db_block]
    set before_links 0
    set after_links 0
    set before_length 0
    set after_length 0
    set freed {}
    foreach bterm [$block getBTerms] {
        if {![string match "${in_port}\\\[*" [$bterm getName]]} continue
        set port_net [$bterm getNet]
        set index [regsub {.*\[([0-9]+)\]$} [$bterm getName] {\1}]
        if {[$block findInst ${gate_prefix}$index] eq "NULL"} continue

        # the chain as it stands
        set members {}
        set net $port_net
        while 1 {
            set next [scan_successors $net $gate_prefix]
            if {[llength $next] != 1} {
                error "scan reorder: [$bterm getName] breaks or forks after [llength $members] flops"
            }
            set cell [lindex $next 0]
            if {![string match SDFH* [[$cell getMaster] getName]]} break
            lappend members $cell
            set net [[$cell findITerm QN] getNet]
        }
        set gate $cell
        if {![llength $members] || [clock_root [[lindex $members 0] findITerm CLK]] ne $clock} continue

        # groups by clock driver; a walk from the chain's first flop takes the nearest flop of its
        # group next, and when the group is done, the nearest flop of another group
        # The last flop stays last, next to the chain's output gate: it was chosen as no first stage
        # of a synchronizer, whose data comes from another clock.
        set groups {}
        foreach inst [lrange $members 0 end-1] {
            dict lappend groups [clock_driver $inst] $inst
        }
        set order {}
        set left $groups
        set current [lindex $members 0]
        set group [clock_driver $current]
        while {[dict size $left]} {
            set pool [dict get $left $group]
            lassign [$current getLocation] cx cy
            set best ""
            foreach inst $pool {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            lappend order $best
            set current $best
            set pool [lsearch -all -inline -not -exact $pool $best]
            if {[llength $pool]} {
                dict set left $group $pool
                continue
            }
            dict unset left $group
            lassign [$current getLocation] cx cy
            set best ""
            dict for {driver pool} $left {
                foreach inst $pool {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $driver
                        set best_distance $distance
                    }
                }
            }
            set group $best
        }
        lappend order [lindex $members end]
        foreach list [list $members $order] name {before_length after_length} {
            set sum 0
            for {set i 1} {$i < [llength $list]} {incr i} {
                lassign [[lindex $list $i] getLocation] x y
                lassign [[lindex $list [expr {$i - 1}]] getLocation] px py
                set sum [expr {$sum + abs($x - $px) + abs($y - $py)}]
            }
            set $name [expr {[set $name] + $sum}]
        }
        for {set i 1} {$i < [llength $members]} {incr i} {
            if {[clock_driver [lindex $members $i]] ne [clock_driver [lindex $members [expr {$i - 1}]]]} {
                incr before_links
            }
        }
        for {set i 1} {$i < [llength $order]} {incr i} {
            if {[clock_driver [lindex $order $i]] ne [clock_driver [lindex $order [expr {$i - 1}]]]} {
                incr after_links
            }
        }
        if {$order eq $members} continue

        # disconnect the scan inputs and the gate's chain input, then join in the new order
        set gate_term ""
        foreach term [$gate getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getName] ne [[[$block findBTerm scan_en] getNet] getName]} {
                set gate_term $term
            }
        }
        if {$gate_term eq ""} {
            error "scan reorder: the gate [$gate getName] has no chain input"
        }
        foreach inst $members {
            lappend freed [[[$inst findITerm SI] getNet] getName]
            [$inst findITerm SI] disconnect
        }
        lappend freed [[$gate_term getNet] getName]
        $gate_term disconnect
        set source $port_net
        foreach inst $order {
            [$inst findITerm SI] connect $source
            set source [[$inst findITerm QN] getNet]
        }
        $gate_term connect $source

        # the chain walked again must be the new order, ending on its gate
        set walked {}
        set net $port_net
        while 1 {
            set next [scan_successors $net $gate_prefix]
            if {[llength $next] != 1} {
                error "scan reorder: [$bterm getName] breaks or forks after [llength $walked] flops once ordered"
            }
            set cell [lindex $next 0]
            if {![string match SDFH* [[$cell getMaster] getName]]} break
            lappend walked $cell
            set net [[$cell findITerm QN] getNet]
        }
        if {$walked ne $order || $cell ne $gate} {
            error "scan reorder: [$bterm getName] does not follow its new order"
        }
    }

    # buffers and inverters left without loads, from the freed nets down
    set removed 0
    set nets [lsort -unique $freed]
    while {[llength $nets]} {
        set nets [lassign $nets name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getBTerms] ne ""} continue
        set loads 0
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                incr loads
            } elseif {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend nets [$input getName]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan reorder: links between clock groups %d before, %d after; flop to flop %.0f um before, %.0f um after; %d scan buffers taken out" \
        $before_links $after_links [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}] $removed]
    return [list $before_links $after_links]
}
