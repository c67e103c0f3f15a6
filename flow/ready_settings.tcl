# release 1.2: release 1.0's outline and floorplan, with the pins of release 1.1's hand-off LEF
set held_pin_lef views/1.1/ldpc_decoder.lef
