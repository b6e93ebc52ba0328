package require json

# SETTINGS
foreach name {EQUIV_WORK EQUIV_UNITS EQUIV_WRAPPERS REFERENCE_FILELIST RTL_FILELIST SYNTH_DIR SYNTH_TOP SYNTH_PARAMETERS
              LIBS_SS MACRO_LIBS MACROS CLOCK_GATE_MAP THREADS EQUIV_BUDGET_S} {
    if {![info exists ::env($name)]} {
        puts stderr "release equivalence: $name is not set"
        exit 2
    }
}
set top $::env(SYNTH_TOP)
set synth_script [file normalize [file join [file dirname [info script]] synth.tcl]]
set work [exec realpath -m $::env(EQUIV_WORK)]
set inputs [file join $work in]
file delete -force $work
file mkdir $inputs
set libraries [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]

# Units as module:clock:reset
set units {}
foreach entry $::env(EQUIV_UNITS) {
    lassign [split $entry :] module clock reset
    if {$reset eq ""} {
        puts stderr "release equivalence: unit $entry is not module:clock:reset"
        exit 2
    }
    dict set units $module [list $clock $reset]
}
set proved [dict keys $units]

# Wrappers boxed at the top on both sides and proved elsewhere.
set wrappers $::env(EQUIV_WRAPPERS)
foreach module $wrappers {
    if {$module in $proved} {
        puts stderr "release equivalence: $module is both a unit and a wrapper"
        exit 2
    }
}
set boxes [concat $proved $wrappers]
if {[llength $wrappers]} {
    puts "release equivalence: boxed at the top and proved elsewhere: [join $wrappers ", "]"
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Runs a command with its output in a log, and stops with the log's end
# when it fails.
proc run_logged {log args} {
    if {[catch {exec {*}$args >& $log}]} {
        puts stderr [join [lrange [split [string trim [read_file $log]] \n] end-19 end] \n]
        puts stderr "release equivalence: [lindex $args 0] failed (log $log)"
        exit 1
    }
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# CELL VIEWS
# The clock gate wrapper is the kit's ICG cell in every reference, as in
# synthesis and in tools/equiv.tcl.
set gate_maps {}
foreach map $::env(CLOCK_GATE_MAP) {
    if {[regexp {\mICG} [read_file $map]]} {
        lappend gate_maps [file normalize $map]
    }
}
if {![llength $gate_maps]} {
    puts stderr "release equivalence: no clock gate cell view among $::env(CLOCK_GATE_MAP)"
    exit 1
}
set replaced [lmap map $gate_maps { file rootname [file tail $map] }]

proc sources_of {filelist} {
    global replaced
    set sources {}
    foreach line [split [read_file $filelist] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match //* $line] || [string match #* $line]} {
            continue
        }
        if {[string match +* $line] || [string match -* $line]} {
            puts stderr "release equivalence: unparsed line in $filelist: $line"
            exit 1
        }
        set module [file rootname [file tail $line]]
        if {$module in $::env(MACROS) || $module in $replaced} {
            continue
        }
        if {![file exists $line]} {
            puts stderr "release equivalence: no source $line"
            exit 1
        }
        lappend sources [file normalize $line]
    }
    return $sources
}

# REFERENCES
# One reference of the whole design, of the design with the units as
# boxes, and of each unit alone.  Each returns the count of reads past an
# end that gatesyn found in it.
proc write_reference {name filelist module parameters {boxed {}} {options {}}} {
    global libraries gate_maps inputs work
    file mkdir [file join $work ref]
    set command [list gatesyn ref --top $module -o [file join $inputs $name.v] \
        --findings [file join $work ref $name.findings] {*}$options]
    foreach lib $libraries {
        lappend command --lib $lib
    }
    foreach parameter $parameters {
        lappend command -G $parameter
    }
    foreach box $boxed {
        lappend command --blackbox $box
    }
    if {[llength $boxed]} {
        lappend command --boxes-by-parameters
    }
    run_logged [file join $work ref $name.log] {*}$command {*}[sources_of $filelist] {*}$gate_maps
    return [regexp -all -line {^warning .*can pass the end} [read_file [file join $work ref $name.findings]]]
}

set top_options [list --remove-port scan_out]
set release_reads [write_reference release $::env(REFERENCE_FILELIST) $top $::env(SYNTH_PARAMETERS) {} $top_options]
set rtl_reads [write_reference rtl $::env(RTL_FILELIST) $top $::env(SYNTH_PARAMETERS) {} $top_options]
set top_release_reads [write_reference top_release $::env(REFERENCE_FILELIST) $top $::env(SYNTH_PARAMETERS) $boxes $top_options]
write_reference top_rtl $::env(RTL_FILELIST) $top $::env(SYNTH_PARAMETERS) $boxes $top_options
puts "release equivalence: reads past an end: $release_reads in the reference release,\
    $top_release_reads outside its units, $rtl_reads in the RTL"

# Both designs must box the same units with the same parameters and pins.
set release_boxes [regsub {^/\*[^\n]*\*/\n} [read_file [file join $inputs top_release.v.boxes]] ""]
set rtl_boxes [regsub {^/\*[^\n]*\*/\n} [read_file [file join $inputs top_rtl.v.boxes]] ""]
if {$release_boxes ne $rtl_boxes} {
    puts stderr "release equivalence: the units differ in parameters or pins between the two releases"
    exit 1
}

# Parameters of each unit as the design sets them, from the box list.
set unit_parameters [dict create]
foreach line [split $rtl_boxes \n] {
    if {[regexp {^// \S+: (\w+) #\((.*)\)$} $line -> module list]} {
        set values {}
        foreach {-> name value} [regexp -all -inline {\.(\w+)\(32'sh([0-9a-fA-F]+)\)} $list] {
            lappend values $name=[scan $value %x]
        }
        dict set unit_parameters $module $values
    }
}
foreach module $boxes {
    if {![regexp -line "^module ${module}(__\\w+)?\\(" $rtl_boxes]} {
        puts stderr "release equivalence: unit $module is not instantiated in $top"
        exit 1
    }
    if {![dict exists $unit_parameters $module]} {
        dict set unit_parameters $module {}
    }
}

set unit_reads 0
foreach module $proved {
    set parameters [dict get $unit_parameters $module]
    incr unit_reads [write_reference ${module}_release $::env(REFERENCE_FILELIST) $module $parameters]
    write_reference ${module}_rtl $::env(RTL_FILELIST) $module $parameters
    puts "release equivalence: unit $module [join $parameters]"
}
if {$unit_reads + $top_release_reads != $release_reads} {
    puts stderr "release equivalence: the units hold $unit_reads of the $release_reads reads past an end"
    exit 1
}

# NETLISTS
# The design's own netlist, and netlists of the design with the units as
# boxes and of each unit alone, all from the synthesis script.  The units
# get no constraints, since those name the design's ports.
proc synthesize {name module parameters {boxed {}} {sdc {}}} {
    global synth_script work
    set folder [file join $work synth $name]
    file mkdir $folder
    set settings [list SYNTH_DIR=$folder SYNTH_TOP=$module SYNTH_PARAMETERS=[join $parameters] SYNTH_BOXES=[join $boxed]]
    if {$sdc ne ""} {
        lappend settings SDC_FILE=$sdc
    }
    run_logged [file join $work synth $name.log] env {*}$settings gatesyn $synth_script
    return $folder
}

# Copy with scan_out turned into an inner wire.
proc without_scan_out {from to} {
    set netlist [read_file $from]
    set count 0
    incr count [regsub {(\(|,)\s*scan_out\s*(,|\))} $netlist {\1\2} netlist]
    regsub {,\s*\)} $netlist ")" netlist
    regsub {\(\s*,} $netlist "(" netlist
    incr count [regsub {output\s+(\[16:0\])\s+scan_out\s*;} $netlist {wire \1 scan_out;} netlist]
    if {$count != 2} {
        puts stderr "release equivalence: scan_out not found as a port of $from"
        exit 1
    }
    write_file $to $netlist
}

proc take_netlist {name folder {scan {}}} {
    global inputs
    if {$scan eq "scan"} {
        without_scan_out [file join $folder netlist.v] [file join $inputs $name.v]
    } else {
        file copy [file join $folder netlist.v] [file join $inputs $name.v]
    }
    file copy [file join $folder hints] [file join $inputs ${name}_hints]
}

take_netlist design $::env(SYNTH_DIR) scan
take_netlist top [synthesize top $top $::env(SYNTH_PARAMETERS) $boxes] scan
write_file [file join $work synth unit.sdc] ""
foreach module $proved {
    take_netlist $module [synthesize $module $module [dict get $unit_parameters $module] {} [file join $work synth unit.sdc]]
}

# JOBS
# A job proves one netlist against one reference.  Only the jobs against
# the reference release take its x as don't-care.
set quoted [join [lmap lib $libraries { format '%s' [file normalize $lib] }] ", "]
set jobs {}

proc write_job {job reference netlist module golden_x clocks resets cycles} {
    global inputs work quoted jobs
    set needed {}
    foreach line [split [read_file [file join $inputs ${netlist}_hints hints.lec]] \n] {
        if {[regexp {^# the job needs (\w+: \S+)$} $line -> key]} {
            lappend needed $key
        }
    }
    set lines [list \
        "input_paths:" \
        "  - \['in/$reference.v', 'in/$reference.v.boxes'\]" \
        "  - \['in/$netlist.v', 'in/$reference.v.boxes'\]" \
        "verilog_design1_top: '$module'" \
        "verilog_design2_top: '$module'" \
        "liberty_files: \[$quoted\]" \
        "mode: replace" \
        "golden_x: $golden_x" \
        "coarse_cells: true" \
        "reset: {[join [lmap reset $resets { string cat $reset ": 0" }] ", "]}" \
        "reset_cycles: $cycles" \
        "hints: \['in/${netlist}_hints'\]" \
        "clock: \[[join [lmap clock $clocks { format '%s' $clock }] ", "]\]" \
        "budget_wall_s: $::env(EQUIV_BUDGET_S)" \
        "threads: $::env(THREADS)" \
        "report_json: $job.json" \
        "trace_vcd: $job.vcd" \
        "log_file: $job.log"]
    # Scan is held off and scan_out is gone at the top.  With both clocks
    # the control rule is off, so crossings are left to sign-off.
    if {[llength $clocks] > 1} {
        lappend lines "control_rule: off" "constants: {scan_en: 0}"
    }
    write_file [file join $work $job.yaml] [join [concat $lines $needed] \n]\n
    lappend jobs $job
}

set top_clocks {clk_core hclk}
set top_resets {rst_core_n hresetn}
write_job design rtl design $top free $top_clocks $top_resets 8
write_job top_release top_release top $top free $top_clocks $top_resets 8
write_job top_rtl top_rtl top $top free $top_clocks $top_resets 8
foreach module $proved {
    lassign [dict get $units $module] clock reset
    write_job ${module}_release ${module}_release $module $module dont_care $clock $reset 1
    write_job ${module}_rtl ${module}_rtl $module $module free $clock $reset 1
}

# RUN
# Only exit 0 passes, and the report must show every compare point
# compared and none open.  Exit 2 (no answer) fails like a difference.
cd $work
set failed {}
foreach job $jobs {
    set start [clock milliseconds]
    set status [catch {exec eqcheck --config $job.yaml >& $job.out} message options]
    set seconds [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
    set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
    set points -
    set open -
    if {[file exists $job.json]} {
        set report [json::json2dict [read_file $job.json]]
        set comparison [dict get $report comparison]
        set points [dict get $comparison compare_points_compared]
        set open 0
        foreach design [dict get $report designs] {
            set counts [dict get $design compare_points]
            incr open [expr {[dict get $counts open] + [dict get $counts agreed_open] + [dict get $counts broken]}]
        }
        if {$code == 0 && ($open != 0 || $points != [dict get $comparison compare_points_comparable])} {
            set code open
        }
    }
    puts "release equivalence: job $job exit $code, $points compare points, $open open, $seconds s"
    if {$code ne "0"} {
        lappend failed $job
        if {[file exists $job.vcd]} {
            puts "release equivalence: counterexample of $job in [file join $work $job.vcd]"
        }
    }
}
if {[llength $failed]} {
    puts stderr "release equivalence: failed: [join $failed ", "] (exit 1 not equal, 2 no answer, 3 to 5 refused or not run)"
    exit 1
}
puts "release equivalence: the netlists equal the RTL and the reference release, whose x are free"
