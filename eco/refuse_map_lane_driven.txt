# refused: is driven already
connect spare_g00_INVx1_0/Y _09852_
