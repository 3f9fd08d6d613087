# Speed grades of the block: the core clock's period in the functional mode and the port budgets
# that follow it, in ps. Scan shift (10 ns) and the register port (csr_clk, 10 ns, 5 ns budgets)
# are the same in every grade, so the shift SDCs do not read this file.
#
# The grade is named by GRADE, a Tcl variable (set by the sign-off configuration's mode vars) or an
# environment variable (set by make); the base grade when neither is set or it is empty.
#
#   983   983.04 MHz, the base grade
#   1106  1105.92 MHz: the sequencer and the stream fabric run on the same clock, so their budgets
#         keep their share of the period (8/9 of the base grade's); the slice's own budgets are
#         half the period each way
set grade_table {
    983 {
        period     1017.25
        op_in      410
        op_out     510
        axis_in    560
        axis_out   510
        slice_port 500
    }
    1106 {
        period     904.22
        op_in      364
        op_out     453
        axis_in    498
        axis_out   453
        slice_port 452
    }
}

proc grade_name {} {
    if {[info exists ::GRADE] && $::GRADE ne ""} {
        return $::GRADE
    }
    if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
        return $::env(GRADE)
    }
    return 983
}

# grade_value KEY: the figure of the grade in use
proc grade_value {key} {
    set grade [grade_name]
    if {![dict exists $::grade_table $grade $key]} {
        error "grades.tcl: no figure '$key' for grade '$grade'"
    }
    dict get $::grade_table $grade $key
}
