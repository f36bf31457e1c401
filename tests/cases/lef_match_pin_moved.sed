# fault: pin moved
# pin: cfg_crc_en
# The partition's cfg_crc_en pin moves one M3 track (0.036 um) east in a copy of its LEF.
/^  PIN cfg_crc_en$/,/^  END cfg_crc_en$/ s/RECT  4\.536 0 4\.554 0\.038 ;/RECT  4.572 0 4.59 0.038 ;/
