# Writes a copy of a macro's Liberty without its internal power, so that sign-off counts the
# specification's SRAM power (power.macro_mw) in place of the kit's 1.345 pJ on every edge.
lassign $argv source target

set file [open $source]
set text [read $file]
close $file

set kept {}
set start 0
set removed 0
while {[regexp -indices -start $start {internal_power\s*\(\s*\)\s*\{} $text match]} {
    lassign $match first last
    append kept [string range $text $start [expr {$first - 1}]]
    set depth 1
    set at [expr {$last + 1}]
    while {$depth > 0} {
        set char [string index $text $at]
        if {$char eq ""} {
            error "$source: unbalanced braces after character $first"
        }
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
        }
        incr at
    }
    set start $at
    incr removed
}
append kept [string range $text $start end]

if {!$removed} {
    error "$source: no internal power found"
}
file mkdir [file dirname $target]
set file [open $target w]
puts -nonewline $file $kept
close $file
puts "$target: $removed internal power groups removed"
