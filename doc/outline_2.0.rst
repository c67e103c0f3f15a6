.. generated from the final layout by make pin-table (scripts/pin_table.py)

The die measures 220.320 x 157.950 um, and positions are given from its lower left corner.
The 72 reserved M7 stripes are 1.024 um wide and run over the full height, every 3.072 um from x = 2.032 um.
VDD has 70 pin shapes on M9, 0.500 um wide, from y = 1.071 to 156.910 um, every 3.072 um with the first left edge at x = 4.580 um.
VSS has 71 pin shapes on M9, 0.500 um wide, from y = 1.040 to 156.879 um, every 3.072 um with the first left edge at x = 3.080 um.
