# the alternative of the floorplan comparison: release 1.0's 2 x 2 bank block in the derivative's outline
set macro_plan block
set bank_gap 34.0
