# NETS
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Latest rising arrival at a pin of the database, and at one corner the
# midpoint of the earliest and latest, which is how the port window reads
# a register's clock.
proc rise_arrival {term} {
    return [get_property [sta::db_to_sta_pin $term] arrival_max_rise]
}

proc mid_arrival {term {corner ss}} {
    set pin [sta::db_to_sta_pin $term]
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Buffers of a clock tree keep its polarity; inverters do not.
proc is_clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc buffer_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            return $term
        }
    }
    return ""
}

# Loads, buffers and widest fanout of the buffer tree below a net.
proc buffer_tree {net} {
    set loads 0
    set buffers 0
    set widest 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set fanout 0
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            incr fanout
            set inst [$term getInst]
            if {![is_buffer $inst]} {
                incr loads
                continue
            }
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    return [list $loads $buffers $widest]
}

# FILL
# A fill cell must carry the same Vt implant as its neighbours, so each
# cell named in FILL_CELLS is taken in every Vt flavour of the kit.
proc fill_masters {} {
    set names {}
    foreach name [setting FILL_CELLS] {
        set stem [regsub {_[A-Z]+$} $name ""]
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[string match ${stem}_* [$master getName]]} {
                    lappend names [$master getName]
                }
            }
        }
    }
    if {![llength $names]} {
        error "fill: no cell matches FILL_CELLS"
    }
    return [lsort -unique $names]
}

# Sites that no cell covers, counted row by row.
proc unfilled_sites {} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set height [$site getHeight]
    set rows {}
    set bottom Inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
        set bottom [expr {min($bottom, [$box yMin])}]
    }
    set covered {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set y [expr {$bottom + (([$box yMin] - $bottom) / $height) * $height}]
        for {} {$y < [$box yMax]} {incr y $height} {
            if {[dict exists $rows $y]} {
                dict lappend covered $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    set gaps 0
    dict for {y spans} $rows {
        set taken {}
        if {[dict exists $covered $y]} {
            set taken [lsort -integer -index 0 [dict get $covered $y]]
        }
        foreach span $spans {
            lassign $span left right
            set reach $left
            foreach piece $taken {
                lassign $piece start end
                if {$end <= $reach || $start >= $right} {
                    continue
                }
                if {$start > $reach} {
                    incr gaps [expr {($start - $reach) / [$site getWidth]}]
                }
                set reach [expr {max($reach, $end)}]
            }
            if {$reach < $right} {
                incr gaps [expr {($right - $reach) / [$site getWidth]}]
            }
        }
    }
    return $gaps
}

# Fills every row, joins the new cells to the supplies and checks that no
# site is left empty.
proc place_fill {} {
    filler_placement [fill_masters]
    global_connect
    check_placement -verbose
    set gaps [unfilled_sites]
    if {$gaps} {
        error "fill: $gaps sites left unfilled"
    }
    puts "fill: every row filled"
}
