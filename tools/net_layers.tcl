proc keep_nets_on_layers {nets lowest highest} {
  set_net_routing -layers $lowest-$highest [get_nets $nets]
}
