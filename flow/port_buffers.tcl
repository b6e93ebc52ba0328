# PORT BUFFERS
# Setup repair may take out a port's own buffer along with the ones it
# removes on a path.  Each input port whose net reaches logic directly gets
# a buffer again, held against later repair.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {![llength $loads]} {
        continue
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    if {[is_clock_port [$port getName]]} {
        continue
    }
    insert_buffer -net [$net getName] -buffer_cell [setting PORT_BUFFER] -buffer_name "input_buffer_[$port getName]" \
        -net_name "[$port getName]_buffered"
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    set_dont_touch [get_cells [$buffer getName]]
    puts "eco: [$port getName] buffered by [$buffer getName]"
    incr port_buffers
}
puts "eco: $port_buffers input ports buffered again"
