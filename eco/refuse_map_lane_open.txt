# refused: is left open
disconnect _16533_/A
