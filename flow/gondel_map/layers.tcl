set_routing_layers -signal M2-M7 -clock M2-M7
