# Keeps the clock trunk nets in $trunk on the layers of $trunk_layers; the
# router and the repairs then hold them there as far as pin access allows.
set_net_routing -layers $trunk_layers $trunk
