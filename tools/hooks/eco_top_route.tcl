# The changed nets keep to Metal2 to Metal4, with Metal1 for their pins, so that the masks from Via4 up are not cut again.
set_net_routing -layers Metal2-Metal4 [lmap net $::eco_nets {$net getName}]
