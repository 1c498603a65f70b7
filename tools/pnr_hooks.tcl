# the router's own commands that the layout scripts reach by name

# nets given by name are routed within a layer range (min-max), which the
# repairs hand on to the buffers they add
proc keep_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
