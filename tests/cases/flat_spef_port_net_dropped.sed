# fault: have no entry in their level's SPEF
# The partition's first net, that of an input pin, loses its parasitics. The
# top's piece of the same net still annotates the driver outside.
0,/^\*END$/{/^\*D_NET /,/^\*END$/d}
