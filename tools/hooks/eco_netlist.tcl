# NETLIST UPDATE
# update_netlist pairs registers, clock gates and ports by name, proves
# which nets of the new netlist the layout already has, and brings in only
# the gates that it lacks; dead cells go.
set eco_changed_nets [update_netlist [file join [setting RUN_DIR] target.v]]
puts "eco: the netlist update changed the pins of $eco_changed_nets nets"
