# a trial of the floorplan comparison: the rows below the channel pair kept free in global placement
set channel_keepouts below
