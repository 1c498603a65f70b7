# the router's own commands that the layout scripts reach by name

# nets given by name are routed within a layer range (min-max), which the
# repairs hand on to the buffers they add
proc keep_to_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# price of one percent of the period in percent of area, which decides how
# far the setup repair goes on sizing and buffering (1.2 unless set)
proc set_repair_area_price {percent} {
  set_opt_config -area_per_period $percent
}
