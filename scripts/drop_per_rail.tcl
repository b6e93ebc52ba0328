# Static drop of each supply rail from the power-grid analysis logs of a
# sign-off run, against the release's bound.
lassign $argv limit
set logs [lrange $argv 1 end]
if {![string is double -strict $limit] || ![llength $logs]} {
    puts "usage: drop_per_rail.tcl LIMIT_PCT LOG..."
    exit 2
}

set failures {}
foreach log $logs {
    if {![file readable $log]} {
        lappend failures "no log $log"
        continue
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line {^Net\s*:\s*(\S+)} $text -> rail]
        || ![regexp -line {^Worstcase IR drop\s*:\s*(\S+)\s*V} $text -> volts]
        || ![regexp -line {^Percentage drop\s*:\s*(\S+)\s*%} $text -> percent]} {
        lappend failures "no rail, worst drop or percentage in $log"
        continue
    }
    puts [format "%-6s %6.2f mV  %5.3f%%  (at most %s%%)" $rail [expr {$volts * 1000.0}] $percent $limit]
    if {$percent > $limit} {
        lappend failures "$rail drops $percent%, over $limit%"
    }
}
if {[llength $failures]} {
    puts "DROP FAIL: [join $failures {; }]"
    exit 1
}
puts "DROP PASS: [llength $logs] rails within $limit%"
