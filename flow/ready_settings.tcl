# release 1.2: release 1.0's outline and floorplan, with the pins of release 1.1's hand-off LEF
set held_pin_lef views/1.1/ldpc_decoder.lef

# the rows below the channel pair kept free, as in release 2.0, so that the column unit is placed beside the banks
# that it reads and not in the strip under the channel macros
set channel_keepouts below
