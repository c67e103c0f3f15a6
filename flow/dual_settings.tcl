# release 2.0: two column units in an outline of their own

# floorplan, fixed at the first floorplan of the two-unit netlist at 46%
set frozen_core_size {218.160 155.790}

# macros
set macro_plan band
set bank_gap 20.0
set band_west_share 0.5

# the rows below the channel pair kept free, so that the units stay east of the channel macros
set channel_keepouts below
