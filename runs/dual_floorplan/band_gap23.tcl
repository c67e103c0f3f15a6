# a trial of the floorplan comparison: wider gaps in the bank band
set bank_gap 23.0
