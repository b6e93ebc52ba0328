# SETTINGS FROM THE MAKE INCLUDE
foreach name {MACROS SYNTH_TOP RTL_FILELIST SYNTH_PARAMETERS SYNTH_LIBS MACRO_LIBS TECH_LEF SC_LEFS
              DONT_USE_FILE SDC_FILE SDC_DIR CLOCK_GATE_CELL CLOCK_GATE_MAP
              SYNTH_DIR THREADS} {
    if {![info exists ::env($name)]} {
        error "synthesis: $name is not set"
    }
}
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units.
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}

# CELL RESTRICTIONS
# Scan flops come in at the layout's scan step, and the clock gate is the
# one cell named for gating.
set channel [open $::env(DONT_USE_FILE)]
set barred [split [string trim [read $channel]] \n]
close $channel
lappend barred SDF*
foreach cell [get_lib_cells ICG*] {
    set name [get_name $cell]
    if {$name ne $::env(CLOCK_GATE_CELL)} {
        lappend barred $name
    }
}
set_dont_use -quiet $barred

# SOURCES
# The clock gate wrapper is built from the kit's gate cell, and the SRAM
# simulation models give way to the macros' Liberty cells; the rest of the
# RTL comes as written.
set sources {}
set includes {}
set channel [open $::env(RTL_FILELIST)]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match //* $line] || [string match #* $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend includes [string trimright $folder +]
    } elseif {[regexp {^-I(.*)$} $line -> folder]} {
        lappend includes [string trim $folder]
    } elseif {[string match -* $line] || [string match +* $line]} {
        error "synthesis: unparsed line in $::env(RTL_FILELIST): $line"
    } elseif {[file rootname [file tail $line]] ni $::env(MACROS)} {
        lappend sources $line
    }
}
close $channel
set rtl_options [list -top $::env(SYNTH_TOP)]
foreach folder $includes {
    lappend rtl_options -include $folder
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}

# Units left as boxes, for equivalence proofs taken unit by unit.  A box
# is named by its parameters, as the equivalence reference names it.
if {[info exists ::env(SYNTH_BOXES)] && [llength $::env(SYNTH_BOXES)]} {
    foreach module $::env(SYNTH_BOXES) {
        lappend rtl_options -blackbox $module
    }
    lappend rtl_options -boxes_by_parameters
}
foreach source $sources {
    lappend rtl_options -library_file $source
}
read_rtl {*}$rtl_options {*}$::env(CLOCK_GATE_MAP)

# STRUCTURE
# Registers keep their names and polarity so that the sign-off RTL check
# and the equivalence check pair them.  Units keep their borders only for
# the count table; logic is optimised across them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_clock_gating -cells $::env(CLOCK_GATE_CELL) -min_bits 4

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
write_netlist $out/hier.v
write_netlist -flat -paths $out/netlist.v
write_register_record -flat $out/registers.tsv
write_hints $out/hints
