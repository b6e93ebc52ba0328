source flow/common.tcl

read_libraries
read_verilog [setting SYNTH_NETLIST]
link_design [setting SYNTH_TOP]

# CORE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite [setting SITE]]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin [setting CORE_MARGIN]
set core_width [expr {[setting CORE_SITES] * $site_width}]
set core_height [expr {[setting CORE_ROWS] * $row_height}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site [setting SITE] \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $margin $margin $core_right $core_top]
source [setting TRACKS_FILE]
read_constraints

# MACRO ROW
# Feature banks fill the west half and partial-sum banks the east half, in
# bank order, flush with the core's north edge.  The partial-sum group ends
# MACRO_EAST_INSET short of the core's east edge.  Neighbours pair up so
# that both face their pins into one channel.  Pairs stand
# MACRO_PAIR_GAP apart, which leaves rows wide enough for taps between
# their backs.
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "floorplan: no instance of $master"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

set channel_width [setting MACRO_PIN_CHANNEL]
set pair_gap [setting MACRO_PAIR_GAP]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_pitch [expr {[lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]}]
set channels {}

# Lays out one group from x = start, west to east.  In a pair the west
# macro is mirrored.  A lone macro faces the middle band: at the east end
# of the west group it is mirrored, at the west end of the east group not.
proc place_group {macros start lone_first} {
    upvar block block dbu dbu site_width site_width core_left core_left core_top core_top
    upvar channel_width channel_width pair_gap pair_gap track_pitch track_pitch channels channels
    set units {}
    set rest $macros
    if {$lone_first && [llength $macros] % 2} {
        lappend units [list [list [lindex $macros 0] R0]]
        set rest [lrange $macros 1 end]
    }
    for {set index 0} {$index + 1 < [llength $rest]} {incr index 2} {
        lappend units [list [list [lindex $rest $index] MY] [list [lindex $rest $index+1] R0]]
    }
    if {!$lone_first && [llength $macros] % 2} {
        lappend units [list [list [lindex $macros end] MY]]
    }
    set x $start
    foreach unit $units {
        foreach entry $unit {
            lassign $entry inst orient
            set master [$inst getMaster]
            set width [expr {[$master getWidth] / double($dbu)}]
            set height [expr {[$master getHeight] / double($dbu)}]
            set snapped [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
            set bottom_dbu [expr {int(floor(($core_top - $height) * $dbu / $track_pitch)) * $track_pitch}]
            set bottom [expr {$bottom_dbu / double($dbu)}]
            place_macro -macro_name [$inst getName] -location [list $snapped $bottom] -orientation $orient -exact
            $inst setPlacementStatus FIRM
            set x [expr {$snapped + $width}]
            if {[llength $unit] == 2 && $orient eq "MY"} {
                lappend channels [list $x $bottom [expr {$x + $channel_width}] $core_top]
                set x [expr {$x + $channel_width}]
            }
        }
        set x [expr {$x + $pair_gap}]
    }
    return [expr {$x - $pair_gap}]
}

proc group_width {macros} {
    upvar dbu dbu channel_width channel_width pair_gap pair_gap
    set count [llength $macros]
    set width 0.0
    foreach inst $macros {
        set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set pairs [expr {$count / 2}]
    set units [expr {$pairs + $count % 2}]
    return [expr {$width + $pairs * $channel_width + ($units - 1) * $pair_gap}]
}

set feature_macros [macros_of [setting FEATURE_MACRO]]
set psum_macros [macros_of [setting PSUM_MACRO]]
set west_end [place_group $feature_macros $core_left 0]
set east_start [expr {$core_right - [setting MACRO_EAST_INSET] - [group_width $psum_macros]}]
if {$east_start - $west_end < $pair_gap} {
    error "floorplan: macro row does not fit, middle band [format %.1f [expr {$east_start - $west_end}]] um"
}
place_group $psum_macros $east_start 1
puts "floorplan: middle band from [format %.2f $west_end] to [format %.2f $east_start] um"

# ROWS AND TAPS
# Rows stop a halo short of the macros; taps go every TAP_DISTANCE.
set halo [setting MACRO_HALO]
tapcell -distance [setting TAP_DISTANCE] -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
    -halo_width_x $halo -halo_width_y $halo

# PIN CHANNELS
# A soft blockage keeps the placer's logic out of each channel, which
# leaves room for the routes out of it, while legalization can still put
# the hold buffers of the macro inputs there.
foreach box $channels {
    lassign $box left bottom right top
    create_blockage -region [list [expr {$left + $halo}] [expr {$bottom - $halo}] [expr {$right - $halo}] $top] -soft
}

# SOUTH PINS
# The four streams in the order of the pin file, evenly spread over the
# south edge on vertical tracks.
set channel [open [setting SOUTH_PINS_FILE]]
set south {}
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        lappend south $line
    }
}
close $channel
foreach name $south {
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: pin file names $name, which the netlist lacks"
    }
}
set south_layer [[ord::get_db_tech] findLayer [setting SOUTH_PIN_LAYER]]
set south_grid [$block findTrackGrid $south_layer]
set south_pitch [expr {[lindex [$south_grid getGridX] 1] - [lindex [$south_grid getGridX] 0]}]
set south_origin [lindex [$south_grid getGridX] 0]
set first [expr {$core_left + 1.0}]
set step [expr {($core_right - 1.0 - $first) / ([llength $south] - 1)}]
set index 0
foreach name $south {
    set x_dbu [expr {round((($first + $index * $step) * $dbu - $south_origin) / $south_pitch) * $south_pitch + $south_origin}]
    place_pin -pin_name $name -layer [setting SOUTH_PIN_LAYER] -location [list [expr {$x_dbu / double($dbu)}] 0.1] \
        -force_to_die_boundary
    incr index
}
puts "floorplan: [llength $south] south pins, [format %.3f $step] um apart"

# WEST PINS
# Scan ports first, by chain; then AHB, clocks and resets where release
# 1.0 placed them, from the pin file, since the die places every release
# from the 1.0 abstract.
source flow/scan_ports.tcl
place_scan_ports $block $margin $core_top [setting WEST_PIN_LAYER]
set channel [open [setting WEST_PINS_FILE]]
set west {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line name layer y
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: west pin file names $name, which the netlist lacks"
    }
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    lappend west $name
}
close $channel
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name in $south || $name in $west || [regexp {^scan_(in|out)\[} $name]} {
        continue
    }
    error "floorplan: port $name is in neither pin file"
}
puts "floorplan: [llength $west] west pins"

# POWER GRID
source flow/pdn.tcl

run_hook floorplan
report_stage floorplan
write_stage floorplan
