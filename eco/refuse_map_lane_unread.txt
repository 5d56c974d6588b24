# refused: cannot read
swap spare_g00_INVx1_0 spare_g00_INVx1_1
