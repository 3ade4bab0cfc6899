# ==============================================================
# eco_netlist.tcl    netlist step of a functional ECO (laypnr)
# ==============================================================

# Sourced by flow/functional_eco.tcl through ECO_NETLIST_HOOK.
# update_netlist pairs registers, macros and ports by name, proves which
# nets of the routed block still carry the target's signals, and adds only
# the gates that the changed registers need. Its new cells are placed near
# their nets but not legalized.
set changed_nets [update_netlist $target_file]
puts "eco: $changed_nets nets with other pins after the netlist change"
