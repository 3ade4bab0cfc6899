# ==============================================================
# layout.tcl    router settings that only laypnr takes
# ==============================================================

# Sourced last by flow/settings.tcl through FLOW_TOOL_SETTINGS.

# Nets held to a range of routing layers; the ways into their pins may
# leave it
proc keep_nets_on_layers {net_names layers} {
    if {[llength $net_names] > 0} {
        set_net_routing -layers $layers [get_nets $net_names]
    }
}
