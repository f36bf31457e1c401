# fault: turned by 90 degrees
/ fakeram7_64x256 + \(FIXED\|PLACED\|LOCKED\) / s/ S ;$/ W ;/
