# refused: moved from
# move: spare_g00_INVx1_1
reroute cfg_enable
