# SPARE USE
# A gate or flop of a spare group is used once any input leaves the group's
# tie-low net or its output drives a load.  A tie cell is used once its
# output reaches a pin other than the inputs of its group's unused gates and
# flop.  Each used spare maps to the nets on its inputs off the tie and the
# pins and ports it drives.
proc spare_loads {output} {
    set net [$output getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set loads {}
    foreach term [$net getITerms] {
        if {$term ne $output} {
            lappend loads $term
        }
    }
    return [list $loads [lmap port [$net getBTerms] { $port getName }]]
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc spare_use {block} {
    set use {}
    set ties {}
    foreach inst [$block getInsts] {
        lassign [spare_of [$inst getName]] group kind
        if {$group eq ""} {
            continue
        }
        if {$kind in {tielo tiehi}} {
            lappend ties $inst
            continue
        }
        set inputs {}
        set loads {}
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {[[$term getMTerm] getIoType] eq "INPUT"} {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getName] ne "spare_${group}_low"} {
                    lappend inputs [$net getName]
                }
            } else {
                lassign [spare_loads $term] pins ports
                set loads [concat [lmap pin $pins { pin_name $pin }] $ports]
            }
        }
        if {[llength $inputs] || [llength $loads]} {
            dict set use [$inst getName] [list $inputs $loads]
        }
    }

    foreach inst $ties {
        lassign [spare_of [$inst getName]] group kind
        set loads {}
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            lassign [spare_loads $term] pins ports
            foreach pin $pins {
                lassign [spare_of [[$pin getInst] getName]] load_group load_kind
                if {$kind eq "tielo" && $load_group eq $group && $load_kind ni {tielo tiehi}
                        && ![dict exists $use [[$pin getInst] getName]]} {
                    continue
                }
                lappend loads [pin_name $pin]
            }
            lappend loads {*}$ports
        }
        if {[llength $loads]} {
            dict set use [$inst getName] [list {} $loads]
        }
    }
    return $use
}
