# NET LAYERS
# hold_net_layers RANGE NETS keeps the nets on the layer range through global and detailed routing and every repair.
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}
