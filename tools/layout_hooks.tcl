# OpenROAD sets routing layers for the whole design only, and an incremental global route keeps the range
# it started with, so the layer range of single nets goes through the layout tool's own command.
proc net_layer_range {nets layers} {
  set_net_routing -layers $layers [get_nets [lmap net $nets {$net getName}]]
}
