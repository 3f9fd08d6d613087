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

# AREA, in microns as x0 y0 x1 y1, draws a part of the die
set area {}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area [list -area $::env(AREA)]
}
save_image -width 800 {*}$area -display_option {Layers/M6 false} $::env(IMAGE)
