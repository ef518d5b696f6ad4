# laypnr's detailed router chooses a net's layers itself and put the scratch patch's net on Metal5 over a guide
# that ended on Metal3. set_net_routing holds the freed nets to the ceiling and leaves every other net's range.
set_net_routing -layers $signal_layer_bottom-$max_layer $ceiling_nets
