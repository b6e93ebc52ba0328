# SPARE KINDS
# One group holds a cell of each kind, named spare_<group>_<kind>, and
# ties every input to its own net spare_<group>_low.
set spare_masters {
    nand  NAND2x1_ASAP7_75t_L
    nor   NOR2x1_ASAP7_75t_L
    inv   INVx1_ASAP7_75t_L
    buf   BUFx2_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
    ao22  AO22x1_ASAP7_75t_L
    xor   XOR2x1_ASAP7_75t_L
    flop  SDFHx1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
}

# Group and kind of a spare cell from its name, or an empty list for any
# other cell.  A spare name that does not parse gives an empty group.
proc spare_of {name} {
    if {![string match spare_* $name]} {
        return {}
    }
    if {![regexp {^spare_(\d+)_([a-z0-9]+)$} $name -> group kind]} {
        return [list "" [string range $name 6 end]]
    }
    return [list $group $kind]
}
