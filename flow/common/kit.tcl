set kit $::env(PLATFORM_DIR)

proc read_kit_lef {} {
    read_lef $::kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L} {
        read_lef $::kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# A macro view whose name holds @corner@ is read in the version of the corner (ss, tt or ff).
# The kit's SRAMs have one view for all three corners.
proc read_kit_liberty {corner} {
    foreach vt {LVT RVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $::kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
        }
        read_liberty $::kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach lib $::env(MACRO_LIBS) {
        read_liberty [string map [list @corner@ [string tolower $corner]] $lib]
    }
}

proc set_kit_rc {} {
    source $::kit/setRC.tcl
}

proc set_kit_dont_use {} {
    set_dont_use $::env(DONT_USE)
}
