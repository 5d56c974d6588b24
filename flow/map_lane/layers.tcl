set_routing_layers -signal M2-M6 -clock M2-M6

# placement estimates from the extraction rules
# The partition's clock routes are spaced from their neighbours and extract about 10% below
# the layer value, so placement estimates priced by layer put its clock wires 14% high. The
# top keeps the layer values for placement, because its long buffer chains into the
# partitions extract below the rules' figure on the low layers that global routes give them.
set ::placement_rules 1
