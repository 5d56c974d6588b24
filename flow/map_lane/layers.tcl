set_routing_layers -signal M2-M6 -clock M2-M6
