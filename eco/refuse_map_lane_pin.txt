# refused: no instance nowhere_cell
# a net named by a pin of an instance that the layout does not hold
disconnect spare_g00_INVx1_0/A
connect spare_g00_INVx1_0/A @nowhere_cell/A
