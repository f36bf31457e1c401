# fault: upper hold-buffer macro
/ fakeram7_64x256 + \(FIXED\|PLACED\|LOCKED\) / s/ S ;$/ N ;/
