# refused: is no spare
# A second copy of _09852_ from its own driver would need a new cell.
net eco_copy
disconnect _16530_/Y
connect _16530_/Y eco_copy
connect _16533_/A eco_copy
