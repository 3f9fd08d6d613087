proc kit_liberty_files {corner} {
    set files {}
    foreach vt {LVT RVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend files $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        lappend files $::kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach lib $::env(MACRO_LIBS) {
        lappend files [string map [list @corner@ [string tolower $corner]] $lib]
    }
    return $files
}

# The slow corner comes first, so that it sets the units and leads the reports. The banks' single
# view is read into both corners.
proc read_kit_corners {} {
    define_corners slow fast
    foreach {name corner} {slow SS fast FF} {
        foreach file [kit_liberty_files $corner] {
            read_liberty -corner $name $file
        }
    }
}
