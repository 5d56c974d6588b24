# Clock nets stay on M4 to M7, where the tree is priced, so that its balance holds once routed.
set_routing_layers -signal M2-M7 -clock M4-M7
