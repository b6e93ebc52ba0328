package require json

# SETTINGS
foreach name {WRAPPER_WORK WRAPPER_TOP WRAPPER_MEMORY REFERENCE_SOURCES CANDIDATE_SOURCES WRAPPER_CONTROL_RULE
              THREADS WRAPPER_BUDGET_S} {
    if {![info exists ::env($name)]} {
        puts stderr "wrapper equivalence: $name is not set"
        exit 2
    }
}
set top $::env(WRAPPER_TOP)
set memory $::env(WRAPPER_MEMORY)
set work [exec realpath -m $::env(WRAPPER_WORK)]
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
        puts stderr "wrapper equivalence: [lindex $args 0] failed (log $log)"
        exit 2
    }
}

proc sources_of {names} {
    set sources {}
    foreach source $names {
        if {![file isfile $source]} {
            puts stderr "wrapper equivalence: no source $source"
            exit 2
        }
        lappend sources [file normalize $source]
    }
    return $sources
}

# REFERENCES
# Both wrappers with their macro's simulation model, and the candidate with
# the clock gate's RTL, latch and all.
foreach {name sources} [list reference $::env(REFERENCE_SOURCES) candidate $::env(CANDIDATE_SOURCES)] {
    run_logged [file join $work $name.log] gatesyn ref --top $top -o [file join $work $name.v] \
        --threads $::env(THREADS) --findings [file join $work $name.findings] {*}[sources_of $sources]
}
set latches [regexp -all -inline -line {^latch \S+$} [read_file [file join $work candidate.findings]]]
set latch_names [lmap latch $latches { lindex $latch 1 }]
puts "wrapper equivalence: $top: latches in the candidate: [expr {[llength $latches] ? [join $latch_names ", "] : "none"}]"

# The macro's array words become outputs of both designs, so that the
# memory is compared at every edge as well as the read data.  The candidate
# goes to Yosys gate cells, since eqcheck takes word cells in the golden
# only, and its x (read data of a write, or of a read that meets a write)
# is read as 0, which the golden's x lets pass.
run_logged [file join $work reference_words.log] yosys -q -p \
    "read_verilog -icells [file join $work reference.v]; hierarchy -top $top; expose w:$memory*;\
     write_verilog -noattr -noexpr [file join $inputs reference.v]"
run_logged [file join $work candidate_gates.log] yosys -q -p \
    "read_verilog -icells [file join $work candidate.v]; hierarchy -top $top; proc; expose w:$memory*;\
     techmap; setundef -zero; write_verilog -noattr -noexpr [file join $inputs candidate.v]"

# Output bits of the golden, and of its memory alone.
set output_bits 0
set memory_bits 0
set words 0
foreach {-> high name} [regexp -all -inline -line {^\s*output\s+(?:\[(\d+):0\]\s+)?(\S+)\s*;} \
                           [read_file [file join $inputs reference.v]]] {
    set width [expr {$high eq "" ? 1 : $high + 1}]
    incr output_bits $width
    if {[string first "$memory\[" [string trimleft $name \\]] == 0} {
        incr memory_bits $width
        incr words
    }
}
if {$words == 0} {
    puts stderr "wrapper equivalence: $top: no words of $memory in the reference"
    exit 2
}
puts "wrapper equivalence: $top: [expr {$output_bits - $memory_bits}] read data bits and $words memory words\
    of [expr {$memory_bits / $words}] bits compared"

# JOB
# Registers are free and the candidate replaces the golden: every power-up
# of the gated wrapper must act as one of the 2.0 wrapper, and with the
# memory at the outputs that one holds the same contents.
set lines [list \
    "input_paths: \['in/reference.v', 'in/candidate.v'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "mode: replace" \
    "golden_x: dont_care" \
    "coarse_cells: true" \
    "fine_cells: both" \
    "clock: \['clk'\]" \
    "control_rule: $::env(WRAPPER_CONTROL_RULE)" \
    "budget_wall_s: $::env(WRAPPER_BUDGET_S)" \
    "threads: $::env(THREADS)" \
    "report_json: proof.json" \
    "trace_vcd: proof.vcd" \
    "log_file: proof.log"]
write_file [file join $work proof.yaml] [join $lines \n]\n

# RUN
# Exit 0 when every output bit proves equal, 1 on a difference, and 2 for
# any other end, such as no answer, a refused job or a point left open.
cd $work
set start [clock milliseconds]
set status [catch {exec eqcheck --config proof.yaml >& eqcheck.out} message options]
set seconds [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
if {![regexp -line {Verdict: .*$} [read_file eqcheck.out] verdict]} {
    puts stderr "wrapper equivalence: $top: no verdict (exit $code, log [file join $work eqcheck.out])"
    exit 2
}
puts "wrapper equivalence: $top: $verdict"
if {![file exists proof.json]} {
    puts stderr "wrapper equivalence: $top: no report (exit $code)"
    exit 2
}
set report [json::json2dict [read_file proof.json]]
set comparison [dict get $report comparison]
set compared [dict get $comparison compare_points_compared]
set open 0
foreach design [dict get $report designs] {
    set counts [dict get $design compare_points]
    incr open [expr {[dict get $counts open] + [dict get $counts agreed_open] + [dict get $counts broken]}]
}
if {$code eq "0" && $open == 0 && $compared == $output_bits && $compared == [dict get $comparison compare_points_comparable]} {
    puts "wrapper equivalence: $top: equal to the reference, $compared of $output_bits output bits, $seconds s"
    exit 0
}
if {$code eq "1"} {
    puts "wrapper equivalence: $top: differs, [dict get $report why] (trace [file join $work proof.vcd]), $seconds s"
    exit 1
}
puts stderr "wrapper equivalence: $top: no proof (exit $code, $compared of $output_bits output bits, $open open)"
exit 2
