# the diodes of one round were not enough on nets into the SRAMs
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
