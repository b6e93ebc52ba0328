# SETTINGS
foreach name {MUTANT_WORK MUTANT_TOP MUTANT_FILELIST RTL_FILELIST MUTANT_CLOCKS MUTANT_RESETS MUTANT_HELD THREADS MUTANT_BUDGET_S} {
    if {![info exists ::env($name)]} {
        puts stderr "mutant equivalence: $name is not set"
        exit 2
    }
}
set top $::env(MUTANT_TOP)
set work [exec realpath -m $::env(MUTANT_WORK)]
set inputs [file join $work in]
file delete -force $work
file mkdir $inputs

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc run_logged {log args} {
    if {[catch {exec {*}$args >& $log}]} {
        puts stderr [join [lrange [split [string trim [read_file $log]] \n] end-19 end] \n]
        puts stderr "mutant equivalence: [lindex $args 0] failed (log $log)"
        exit 2
    }
}

proc sources_of {filelist} {
    set sources {}
    foreach line [split [read_file $filelist] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match //* $line] || [string match #* $line]} {
            continue
        }
        if {[string match +* $line] || [string match -* $line] || ![file exists $line]} {
            puts stderr "mutant equivalence: unreadable line in $filelist: $line"
            exit 2
        }
        lappend sources [file normalize $line]
    }
    return $sources
}

# REFERENCES
# Both units as gatesyn reads them.  The clock gate wrapper stays as its
# RTL model here, since a survivor can sit in that model.
foreach {name filelist} [list unit $::env(RTL_FILELIST) mutant $::env(MUTANT_FILELIST)] {
    run_logged [file join $work $name.log] gatesyn ref --top $top -o [file join $inputs $name.v] \
        --findings [file join $work $name.findings] {*}[sources_of $filelist]
}
set findings [read_file [file join $work unit.findings]]
set golden_x [expr {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings] ? "dont_care" : "free"}]
set unit_lines [split $findings \n]
foreach line [split [read_file [file join $work mutant.findings]] \n] {
    if {![regexp {^(wire|module|file) } $line] && $line ni $unit_lines} {
        puts "mutant equivalence: finding of the patched unit alone: $line"
    }
}

# The patched unit as Yosys gate cells, since eqcheck takes word cells in
# the golden design only.  A register with an enable gets an x on the
# data branch that its enable never selects, which eqcheck refuses in the
# candidate, so each such mux takes its other input.
run_logged [file join $work gates.log] yosys -q -p \
    "read_verilog -icells [file join $inputs mutant.v]; hierarchy -top $top; proc; opt_expr -mux_undef; techmap; opt_clean; write_verilog -noattr -noexpr [file join $inputs mutant_gates.v]"

# JOB
# Registers are free, so a survivor that moves a load from one register to
# another can still prove equal after the reset.  Held inputs are the test
# controls, off in the functional mode.
set clocks [split $::env(MUTANT_CLOCKS) ,]
set resets [split $::env(MUTANT_RESETS) ,]
set held [lsearch -all -inline -not [split $::env(MUTANT_HELD) ,] {}]
set lines [list \
    "input_paths: \['in/unit.v', 'in/mutant_gates.v'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "mode: reset" \
    "reset: {[join [lmap reset $resets { string cat $reset ": 0" }] ", "]}" \
    "reset_cycles: 8" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "fine_cells: both" \
    "clock: \[[join [lmap clock $clocks { format '%s' $clock }] ", "]\]" \
    "budget_wall_s: $::env(MUTANT_BUDGET_S)" \
    "threads: $::env(THREADS)" \
    "report_json: proof.json" \
    "trace_vcd: proof.vcd" \
    "log_file: proof.log"]
if {[llength $held]} {
    lappend lines "constants: {[join [lmap input $held { string cat $input ": 0" }] ", "]}"
}
# With two clocks the control rule is off, so crossings are left to sign-off.
if {[llength $clocks] > 1} {
    lappend lines "control_rule: off"
}
write_file [file join $work proof.yaml] [join $lines \n]\n

# RUN
# Exit 0 when the patched unit proves equal, 1 when eqcheck shows a
# difference, and 2 for any other end, such as no answer or a refused job.
cd $work
set status [catch {exec eqcheck --config proof.yaml >& eqcheck.out} message options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
set output [read_file eqcheck.out]
if {![regexp -line {Verdict: .*$} $output verdict]} {
    puts stderr "mutant equivalence: $top: no verdict from eqcheck (exit $code, log [file join $work eqcheck.out])"
    exit 2
}
puts "mutant equivalence: $top: $verdict"
if {$code eq "0" && [string match "Verdict: EQUIVALENT (exit 0)*" $verdict]} {
    puts "mutant equivalence: $top: equal to the unit"
    exit 0
}
if {$code eq "1" && [string match "Verdict: NOT-EQUIVALENT (exit 1)*" $verdict]} {
    package require json
    set report [json::json2dict [read_file proof.json]]
    puts "mutant equivalence: $top: differs, [dict get $report why] (trace [file join $work proof.vcd])"
    exit 1
}
puts stderr "mutant equivalence: $top: no answer (exit $code)"
exit 2
