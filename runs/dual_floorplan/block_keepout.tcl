# a trial of the floorplan comparison: the 2 x 2 block with the rows above and below the channel pair kept free
set channel_keepouts {below above}
