# Reads that can pass an array's end (SV-276) and, under read_rtl -arrays
# bits, other values that the RTL leaves to synthesis (SV-277) both fail:
# each gives the netlist a value that the RTL does not define.
if {$argc != 1} {
    puts stderr "usage: tclsh tools/array_reads.tcl SYNTH_LOG"
    exit 2
}
set log [lindex $argv 0]

if {![file isfile $log] || [file size $log] == 0} {
    puts "ARRAY READS FAIL: no synthesis log $log, or it is empty"
    exit 1
}
set channel [open $log]
set lines [split [read $channel] \n]
close $channel

# A log that stops before the cell count is a synthesis that did not end.
if {![string match "generated-by: gatesyn *" [lindex $lines 0]] || [lsearch -regexp $lines {\[FLOW-040\]}] < 0} {
    puts "ARRAY READS FAIL: $log is not the log of a finished synthesis"
    exit 1
}

set found [lsearch -all -inline -regexp $lines {\[SV-27[67]\]}]
if {[llength $found]} {
    foreach line $found {
        puts $line
    }
    puts "ARRAY READS FAIL: reads past an array's end or undefined values in $log: [llength $found]"
    exit 1
}
puts "ARRAY READS PASS: no read past an array's end and no undefined value in $log"
