# Each net of net_layers (name, then a layer range such as M2-M3) keeps to its range in the global and
# detailed route that follow.
dict for {name layers} $net_layers {
  set_net_routing -layers $layers [get_nets $name]
}
