# The stamp is rewritten only when the sum of its inputs changes, so that make redoes a stage
# when its inputs' content changes, not their dates.

set stamp [lindex $argv 0]
set words [lrange $argv 1 end]
set text ""
if {[lindex $words 0] eq "-text"} {
    set text [lindex $words 1]
    set words [lrange $words 2 end]
}

set lines [list $text]
foreach path $words {
    if {![file isfile $path]} {
        puts stderr "stamp: $path is missing"
        exit 1
    }
    lappend lines "[lindex [exec sha1sum $path] 0] $path"
}
set sum [lindex [exec sha1sum << [join $lines \n]] 0]

set old ""
if {[file exists $stamp]} {
    set channel [open $stamp]
    set old [string trim [read $channel]]
    close $channel
}
if {$old ne $sum} {
    file mkdir [file dirname $stamp]
    set channel [open $stamp w]
    puts $channel $sum
    close $channel
}
