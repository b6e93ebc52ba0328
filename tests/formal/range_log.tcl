package require csv

lassign $argv run_dir prefix
set tasks [lrange $argv 2 end]

# EXPECTED PROPERTIES
# Name endings and counts per task. The pair queues of the crossbar have two rows and one-bit
# pointers, so their properties hold by width and synthesis removes them.
set expected {
  fifo_12 {
    sgu_fifo.u_ranges.read_pointer_below_depth 1
    sgu_fifo.u_ranges.write_pointer_below_depth 1
  }
  fifo_10 {
    sgu_fifo.u_ranges.read_pointer_below_depth 1
    sgu_fifo.u_ranges.write_pointer_below_depth 1
  }
  evict_5 {
    sgu_evict.u_ranges.pointer_below_banks 1
    u_queue.u_ranges.read_pointer_below_depth 5
    u_queue.u_ranges.write_pointer_below_depth 5
  }
  evict_6 {
    sgu_evict.u_ranges.pointer_below_banks 1
    u_queue.u_ranges.read_pointer_below_depth 6
    u_queue.u_ranges.write_pointer_below_depth 6
  }
  evict_7 {
    sgu_evict.u_ranges.pointer_below_banks 1
    u_queue.u_ranges.read_pointer_below_depth 7
    u_queue.u_ranges.write_pointer_below_depth 7
  }
  psum_xbar_5 {
    pick_pointer_below_lanes 5
    u_lane_queue.u_ranges.read_pointer_below_depth 6
    u_lane_queue.u_ranges.write_pointer_below_depth 6
  }
  dispatch_5 {
    psum_bank_below_banks 6
  }
  ahb_regs {
    sgu_ahb_regs.u_ranges.access_index_mapped 1
  }
}

# LOG LINES
# Every line of a task's log must match one of these, or the check fails.
set known {
  {^Removing directory '.*'\.$}
  {^Copy '.*' to '.*'\.$}
  {^Writing '.*'\.$}
  {^engine_0: abc --keep-going pdr$}
  {^(base|prep|aig|engine_0|engine_0\.trace_\d+): starting process ".*"$}
  {^(base|prep|aig|engine_0\.trace_\d+): finished \(returncode=0\)$}
  {^aig: Warning: Treating a total of \d+ undriven bits in \w+ like \$anyseq\.$}
  {^engine_0: ======== ABC command line ".*"$}
  {^engine_0: Warning: The last \d+ outputs are interpreted as constraints\.$}
  {^engine_0: VarMax = \d+\. FrameMax = \d+\. QueMax = \d+\. TimeMax = \d+\. .*$}
  {^engine_0: Frame Clauses +Max Queue Flops Time$}
  {^engine_0: +\d+ : [-\d .~]+ sec +CEX = +\d+ +T/O = +\d+ +PRV = +\d+$}
  {^engine_0: Output +\d+ was asserted in frame +\d+ \( *\d+\) \(solved +\d+ out of \d+ outputs\)\.$}
  {^engine_0: Writing CEX for output \d+ to engine_0/trace_\d+\.aiw$}
  {^engine_0: Timing out on output \d+ in frame \d+ \(retrying in next anytime pass\)\.$}
  {^engine_0: Starting new anytime pass, reusing clauses\.$}
  {^engine_0: All outputs solved or timed out in frame \d+\.$}
  {^engine_0: Block = +\d+ +Oblig = +\d+ +Clause = +\d+ +Call = *\d+ \(sat=[\d.]+%\) +Cex = +\d+ +Start = +\d+$}
  {^engine_0: (SAT solving|unsat|sat|Generalize|Push clause|Ternary sim|Containment|CNF compute|Refinement|TOTAL) += +[\d.]+ sec \( *[\d.]+ %\)$}
  {^engine_0: finished \(returncode=\d+\)$}
  {^engine_0: Status returned by engine: (PASS|FAIL)$}
  {^summary: engine_0 \(abc --keep-going pdr\) returned (PASS|FAIL)$}
  {^engine_0: Using Yosys witness AIGER map file '.*'$}
  {^engine_0: Converting AIGER witness trace '.*' to Yosys witness trace '.*'\.\.\.$}
  {^engine_0: Converted \d+ time steps\.$}
  {^engine_0\.trace_\d+: Generating simulation trace for witness file: \S+$}
  {^engine_0\.trace_\d+: Warning: Assertion \S+ \(\S+\) failed\.$}
  {^summary: Elapsed process time \[H:MM:SS \(secs\)\]: [\d:]+ \(\d+\)$}
  {^summary: engine_0 did not produce any traces$}
  {^summary: counterexample trace: \S+$}
  {^summary: +failed assertion \S+ at \S+ steps? [\d, ]+( and \d+ further steps?)?$}
  {^summary: +and \d+ further (assertions?|traces?)$}
  {^summary: see \S+ for a complete summary$}
}

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
}

# TOOL EXIT
set exit_line ""
set sby_log [file join $run_dir sby.log]
if {[file exists $sby_log]} {
  set handle [open $sby_log]
  foreach line [split [string trim [read $handle]] "\n"] {
    set exit_line $line
  }
  close $handle
}
if {![regexp {^sby exit (\d+)$} $exit_line -> exit_code]} {
  fail "no exit status of sby in $sby_log"
} elseif {$exit_code != 0} {
  fail "sby exit $exit_code ([file join $run_dir sby.log])"
}

# PROPERTY STATUS
set status {}
set csv_name [file join $run_dir properties.csv]
if {![file exists $csv_name]} {
  fail "no property status $csv_name"
} else {
  set handle [open $csv_name]
  set header [gets $handle]
  if {$header ne "time,task_name,mode,engine,name,location,kind,status,trace,depth"} {
    fail "property status header not understood: $header"
  }
  while {[gets $handle line] >= 0} {
    set fields [csv::split $line]
    if {[llength $fields] != 10} {
      fail "property status line not understood: $line"
      continue
    }
    lassign $fields time task mode engine name location kind state
    if {$kind ne "ASSERT" || $state ni {PASS FAIL UNKNOWN}} {
      fail "property status line not understood: $line"
      continue
    }
    dict set status $task [string map {\\ {}} $name] $state
  }
  close $handle
}

# TASK LOGS
set total 0
set proved 0
set disproved 0
set rows {}

foreach task $tasks {
  if {![dict exists $expected $task]} {
    fail "$task: no expected properties"
    continue
  }
  set log_name [file join $run_dir ${prefix}_$task logfile.txt]
  if {![file exists $log_name]} {
    foreach {ending count} [dict get $expected $task] {
      incr total $count
    }
    fail "$task: no log $log_name"
    continue
  }

  set done ""
  set counts ""
  set seconds "-"
  set frame 0
  set handle [open $log_name]
  while {[gets $handle line] >= 0} {
    if {![regexp {^SBY +\d+:\d+:\d+ \[[^]]+\] (.*)$} $line -> text]} {
      fail "$task: log line not understood: $line"
      continue
    }
    if {[regexp {^DONE \((\w+), rc=(\d+)\)$} $text -> done]} {
      continue
    }
    if {[regexp {^engine_0: Properties: +All = (\d+)\. Proved = (\d+)\. Disproved = (\d+)\. Undecided = (\d+)\. +Time = +[\d.]+ sec$} \
          $text -> all_count proved_count disproved_count undecided_count]} {
      set counts [list $all_count $proved_count $disproved_count $undecided_count]
      continue
    }
    if {[regexp {^summary: Elapsed clock time \[H:MM:SS \(secs\)\]: [\d:]+ \((\d+)\)$} $text -> seconds]} {
      continue
    }
    if {[regexp {^engine_0: Proved output +\d+ in frame +(-?\d+)( \(trivial\))?\.$} $text -> output_frame]} {
      set frame [expr {max($frame, $output_frame)}]
      continue
    }
    # Free inputs of the unit are expected; an undriven bit inside it is not.
    if {[regexp {^aig: Warning: Treating undriven bit (\S+)( \[\d+\])? like \$anyseq\.$} $text -> bit]} {
      if {![regexp {^sgu_\w+\.\\\w+$} $bit]} {
        fail "$task: undriven bit inside the unit: $bit"
      }
      continue
    }
    set understood 0
    foreach pattern $known {
      if {[regexp $pattern $text]} {
        set understood 1
        break
      }
    }
    if {!$understood} {
      fail "$task: log line not understood: $text"
    }
  }
  close $handle

  if {$done eq ""} {
    fail "$task: no result line"
  } elseif {$done ne "PASS"} {
    fail "$task: result $done"
  }
  if {$counts eq ""} {
    fail "$task: no property count from the engine"
  } else {
    lassign $counts all_count proved_count disproved_count undecided_count
    if {$undecided_count != 0} {
      fail "$task: $undecided_count of $all_count properties undecided"
    }
  }

  # every property of the task, and the expected ones by name
  set task_status {}
  if {[dict exists $status $task]} {
    set task_status [dict get $status $task]
  }
  dict for {name state} $task_status {
    if {$state ne "PASS"} {
      puts "RANGES $task $name $state"
    }
  }
  foreach {ending count} [dict get $expected $task] {
    set found 0
    set group_proved 0
    dict for {name state} $task_status {
      if {[string match "*$ending" $name]} {
        incr found
        switch $state {
          PASS {incr group_proved; incr proved}
          FAIL {incr disproved}
        }
      }
    }
    incr total $count
    if {$found != $count} {
      fail "$task: $found properties ending in $ending, expected $count"
    }
    lappend rows [format "%-12s %-48s %3d of %-3d proved" $task $ending $group_proved $count]
  }
  puts [format "RANGES %-12s %-6s abc pdr, last frame %d, %s s" $task $done $frame $seconds]
}

# RESULT
foreach row $rows {
  puts "RANGES $row"
}
foreach message $failures {
  puts "RANGE CHECK FAIL: $message"
}
if {$disproved > 0} {
  puts "RANGE CHECK FAIL: $disproved of $total expected properties disproved"
}
if {[llength $failures] > 0 || $disproved > 0 || $proved != $total} {
  puts "RANGE CHECK FAIL: $proved of $total expected properties proved"
  exit 1
}
puts "RANGE CHECK PASS: $proved of $total expected properties proved"
