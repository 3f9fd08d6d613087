# Follows the chains as scan_check does, for scan outputs that have port buffers. Each chain's
# gate then reaches its port through buffers alone.
proc scan_check_buffered {in_port out_port gate_prefix} {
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

        # from the gate through buffers to the port
        set ports {}
        for {set depth 0} {$depth < 8} {incr depth} {
            set net [lindex [lmap term [$cell getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : [continue]}}] 0]
            set ports [lmap bterm [$net getBTerms] {$bterm getName}]
            set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
            if {[llength $ports] || [llength $loads] != 1} break
            set cell [lindex $loads 0]
            if {![string match BUF* [[$cell getMaster] getName]]} break
        }
        if {$ports ne [list "${out_port}\[$index\]"]} {
            error "chain $index ends on [expr {[llength $ports] ? $ports : [$cell getName]}]"
        }
        incr reached $length
    }
    set total [llength [scan_flops]]
    if {$reached != $total} {
        error "the chains hold $reached of $total scan flops"
    }
    puts "scan check: $total flops, every chain whole"
}
