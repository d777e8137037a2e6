# Routing steps of the metal-only ECO stages that use the layout tool's own
# commands, sourced by eco/eco2_layout.tcl

# Holds nets to a range of routing layers in the global and detailed routes
proc eco_hold_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Detailed route of an ECO on a routed database: wires of untouched nets are
# kept, and the nets of the change are routed first.
proc eco_detailed_route {drc_report bottom top first_nets} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
        -first_nets $first_nets
}

# Fails on opens, dead ends or rings of wire
proc eco_check_wiring {} {
    if {[check_wiring -verbose]} { error "eco: the wiring has opens or dead ends" }
}
