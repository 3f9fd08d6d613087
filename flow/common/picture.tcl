set kit $::env(PLATFORM_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# A copy of the layout without its supply grid, which would hide the cells. save_image takes only
# one display option, so the grid is left out of the copy instead.
set source [open $::env(DEF)]
set copy [open $::env(IMAGE).def w]
set special 0
while {[gets $source line] >= 0} {
    if {[string match "SPECIALNETS *" $line]} {
        set special 1
    }
    if {!$special} {
        puts $copy $line
    }
    if {[string match "END SPECIALNETS*" $line]} {
        set special 0
    }
}
close $source
close $copy
read_def $::env(IMAGE).def
file delete $::env(IMAGE).def

# SPARES, a width in pixels, draws the cells alone with the spare cells highlighted and each cluster
# marked and numbered. Highlights and labels need the GUI (openroad -gui), and its save_image needs
# an area.
if {[info exists ::env(SPARES)] && $::env(SPARES) ne ""} {
    if {![gui::enabled]} {
        error "the spare picture needs openroad -gui"
    }
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width $::env(SPARES)
    set scale [expr {$width / double([$die dx])}]
    set size [expr {round(14 * $width / 800.0)}]

    set clusters {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
        gui::highlight_inst [$inst getName] 0
        set box [$inst getBBox]
        set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $clusters $index]} {
            lassign [dict get $clusters $index] x0 y0 x1 y1
            set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set clusters $index $bounds
    }
    if {![dict size $clusters]} {
        error "no spare cells in $::env(DEF)"
    }

    # the number goes above its cluster, or below or beside it where an earlier number stands
    set half_width [expr {0.7 * $size / $scale}]
    set height [expr {1.2 * $size / $scale}]
    set taken {}
    foreach index [lsort [dict keys $clusters]] {
        lassign [dict get $clusters $index] x0 y0 x1 y1
        set middle_x [expr {($x0 + $x1) / 2.0}]
        set middle_y [expr {($y0 + $y1) / 2.0}]
        foreach {x y} [list $middle_x [expr {$y1 + $height / 2}] $middle_x [expr {$y0 - $height / 2}] \
                [expr {$x0 - $half_width}] $middle_y [expr {$x1 + $half_width}] $middle_y] {
            set free 1
            foreach {other_x other_y} $taken {
                if {abs($x - $other_x) < 2 * $half_width && abs($y - $other_y) < $height} {
                    set free 0
                }
            }
            if {$free} break
        }
        lappend taken $x $y
        add_label -position [list [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}]] -anchor center -color green \
            -size [expr {$size / 2}] "\u25a0"
        add_label -position [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -anchor center -color yellow -size $size $index
    }

    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width $width -area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
        [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] $::env(IMAGE)
    puts "spares: [dict size $clusters] clusters drawn"
    exit
}

# ECO_CELLS and ECO_NETS, files with an instance or net name first on each line, draw the region
# of an ECO with those cells and nets highlighted, 15 um around them
if {[info exists ::env(ECO_CELLS)] && $::env(ECO_CELLS) ne ""} {
    if {![gui::enabled]} {
        error "the ECO picture needs openroad -gui"
    }
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set bounds {}
    foreach {file kind} [list $::env(ECO_CELLS) inst $::env(ECO_NETS) net] {
        set source [open $file]
        foreach line [split [read $source] \n] {
            set name [lindex $line 0]
            if {$name eq ""} continue
            if {$kind eq "inst"} {
                # register names from a netlist escape their brackets in the database
                if {[$block findInst $name] eq "NULL"} {
                    set name [string map {[ \\[ ] \\]} $name]
                }
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    error "no cell $name in $::env(DEF)"
                }
                gui::highlight_inst $name 0
                set box [$inst getBBox]
                lappend bounds [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            } elseif {[$block findNet $name] ne "NULL"} {
                gui::highlight_net $name 1
            }
        }
        close $source
    }
    set xs [lmap {x0 y0 x1 y1} $bounds {list $x0 $x1}]
    set ys [lmap {x0 y0 x1 y1} $bounds {list $y0 $y1}]
    set margin [expr {15 * $dbu}]
    set area [list [expr {([tcl::mathfunc::min {*}[join $xs]] - $margin) / $dbu}] \
        [expr {([tcl::mathfunc::min {*}[join $ys]] - $margin) / $dbu}] \
        [expr {([tcl::mathfunc::max {*}[join $xs]] + $margin) / $dbu}] \
        [expr {([tcl::mathfunc::max {*}[join $ys]] + $margin) / $dbu}]]
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    save_image -width 800 -area $area $::env(IMAGE)
    puts "eco: region [format {%.1f %.1f %.1f %.1f} {*}$area] um drawn"
    exit
}

# AREA, in microns as x0 y0 x1 y1, draws a part of the die
set area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area [list -area $::env(AREA)]
}
save_image -width 800 {*}$area -display_option {Layers/M6 false} $::env(IMAGE)
