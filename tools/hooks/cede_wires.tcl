# the second revision's long moved nets keep to the upper layers, by the
# router's own per-net layer range
foreach net_name $::cede_upper_nets {
  set_net_routing -layers $::cede_upper_layers [get_nets $net_name]
}
