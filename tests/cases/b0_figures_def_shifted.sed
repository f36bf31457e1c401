# fault: touched
# Every placed cell but the fillers has another x coordinate, as a B0 round
# that placed the whole level again would leave it.
/^    - FILLER/!s/+ PLACED ( \([0-9]*\) /+ PLACED ( \10 /
