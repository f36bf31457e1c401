# ECO AND FINAL STAGES OF THE A0 TOP
# The route stage repairs transitions on global routes, and a few routed
# nets come out longer in the crowded rows: in the first A0 top layout of the
# mended write CRC, an INVx1 drove 8.3 fF of wire at 135 ps, and sign-off
# read six pins over the 120 ps limit. The ECO stage mends them on the
# extracted routes, as in C0. Hold has no margin of its own here, so the
# stage mends only ends that miss.
set eco_hold_margin 0.0
set final_from eco
