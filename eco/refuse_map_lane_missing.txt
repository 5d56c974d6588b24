# refused: no net eco_nowhere
disconnect spare_g00_INVx1_0/A
connect spare_g00_INVx1_0/A eco_nowhere
