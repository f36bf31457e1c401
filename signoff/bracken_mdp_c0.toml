include = "signoff/bracken_mdp_c0.limits.toml"
design = "design.json"
# The audit of the constraints walks each of the 4,800 ports alone, which
# took 25 minutes a mode.
patience = 3

# The C0 revision of the top: a layout of its own from A0's synthesis, around
# the C0 partition, with the aging guard read after each mode's constraints.
# Its paths follow build, which -D build=FOLDER points at another copy of the
# levels.
[vars]
build = "build"

[files]
synth = "$build/bracken_mdp/synth.v"
def = "$build/bracken_mdp_c0/final.def"
gds = "$build/bracken_mdp_c0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bracken_mdp_func.sdc", "constraints/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bracken_mdp_shift.sdc", "constraints/b0.sdc"]

[power]
# The chip's M8 straps cross the die every 10.8 um from y = 5.4 um and land
# on every M7 strap of their net, so the top is fed at those crossings.
sources.VDD = [
  ["M7", 3.18, 5.4], ["M7", 13.98, 5.4], ["M7", 24.78, 5.4], ["M7", 35.58, 5.4], ["M7", 46.38, 5.4], ["M7", 57.18, 5.4], ["M7", 67.98, 5.4], ["M7", 78.78, 5.4], ["M7", 89.58, 5.4], ["M7", 100.38, 5.4], ["M7", 111.18, 5.4], ["M7", 121.98, 5.4], ["M7", 132.78, 5.4], ["M7", 143.58, 5.4], ["M7", 154.38, 5.4], ["M7", 165.18, 5.4], ["M7", 175.98, 5.4], ["M7", 186.78, 5.4],
  ["M7", 197.58, 5.4], ["M7", 208.38, 5.4], ["M7", 219.18, 5.4], ["M7", 229.98, 5.4], ["M7", 240.78, 5.4], ["M7", 251.58, 5.4], ["M7", 262.38, 5.4], ["M7", 273.18, 5.4], ["M7", 283.98, 5.4], ["M7", 294.78, 5.4], ["M7", 305.58, 5.4], ["M7", 316.38, 5.4], ["M7", 327.18, 5.4], ["M7", 337.98, 5.4], ["M7", 348.78, 5.4], ["M7", 359.58, 5.4], ["M7", 370.38, 5.4], ["M7", 381.18, 5.4],
  ["M7", 3.18, 16.2], ["M7", 13.98, 16.2], ["M7", 24.78, 16.2], ["M7", 35.58, 16.2], ["M7", 46.38, 16.2], ["M7", 57.18, 16.2], ["M7", 67.98, 16.2], ["M7", 78.78, 16.2], ["M7", 89.58, 16.2], ["M7", 100.38, 16.2], ["M7", 111.18, 16.2], ["M7", 121.98, 16.2], ["M7", 132.78, 16.2], ["M7", 143.58, 16.2], ["M7", 154.38, 16.2], ["M7", 165.18, 16.2], ["M7", 175.98, 16.2], ["M7", 186.78, 16.2],
  ["M7", 197.58, 16.2], ["M7", 208.38, 16.2], ["M7", 219.18, 16.2], ["M7", 229.98, 16.2], ["M7", 240.78, 16.2], ["M7", 251.58, 16.2], ["M7", 262.38, 16.2], ["M7", 273.18, 16.2], ["M7", 283.98, 16.2], ["M7", 294.78, 16.2], ["M7", 305.58, 16.2], ["M7", 316.38, 16.2], ["M7", 327.18, 16.2], ["M7", 337.98, 16.2], ["M7", 348.78, 16.2], ["M7", 359.58, 16.2], ["M7", 370.38, 16.2], ["M7", 381.18, 16.2],
  ["M7", 3.18, 27], ["M7", 13.98, 27], ["M7", 24.78, 27], ["M7", 35.58, 27], ["M7", 46.38, 27], ["M7", 57.18, 27], ["M7", 67.98, 27], ["M7", 78.78, 27], ["M7", 89.58, 27], ["M7", 100.38, 27], ["M7", 111.18, 27], ["M7", 121.98, 27], ["M7", 132.78, 27], ["M7", 143.58, 27], ["M7", 154.38, 27], ["M7", 165.18, 27], ["M7", 175.98, 27], ["M7", 186.78, 27],
  ["M7", 197.58, 27], ["M7", 208.38, 27], ["M7", 219.18, 27], ["M7", 229.98, 27], ["M7", 240.78, 27], ["M7", 251.58, 27], ["M7", 262.38, 27], ["M7", 273.18, 27], ["M7", 283.98, 27], ["M7", 294.78, 27], ["M7", 305.58, 27], ["M7", 316.38, 27], ["M7", 327.18, 27], ["M7", 337.98, 27], ["M7", 348.78, 27], ["M7", 359.58, 27], ["M7", 370.38, 27], ["M7", 381.18, 27],
  ["M7", 3.18, 37.8], ["M7", 13.98, 37.8], ["M7", 24.78, 37.8], ["M7", 35.58, 37.8], ["M7", 46.38, 37.8], ["M7", 57.18, 37.8], ["M7", 67.98, 37.8], ["M7", 78.78, 37.8], ["M7", 89.58, 37.8], ["M7", 100.38, 37.8], ["M7", 111.18, 37.8], ["M7", 121.98, 37.8], ["M7", 132.78, 37.8], ["M7", 143.58, 37.8], ["M7", 154.38, 37.8], ["M7", 165.18, 37.8], ["M7", 175.98, 37.8], ["M7", 186.78, 37.8],
  ["M7", 197.58, 37.8], ["M7", 208.38, 37.8], ["M7", 219.18, 37.8], ["M7", 229.98, 37.8], ["M7", 240.78, 37.8], ["M7", 251.58, 37.8], ["M7", 262.38, 37.8], ["M7", 273.18, 37.8], ["M7", 283.98, 37.8], ["M7", 294.78, 37.8], ["M7", 305.58, 37.8], ["M7", 316.38, 37.8], ["M7", 327.18, 37.8], ["M7", 337.98, 37.8], ["M7", 348.78, 37.8], ["M7", 359.58, 37.8], ["M7", 370.38, 37.8], ["M7", 381.18, 37.8],
  ["M7", 3.18, 48.6], ["M7", 13.98, 48.6], ["M7", 24.78, 48.6], ["M7", 35.58, 48.6], ["M7", 46.38, 48.6], ["M7", 57.18, 48.6], ["M7", 67.98, 48.6], ["M7", 78.78, 48.6], ["M7", 89.58, 48.6], ["M7", 100.38, 48.6], ["M7", 111.18, 48.6], ["M7", 121.98, 48.6], ["M7", 132.78, 48.6], ["M7", 143.58, 48.6], ["M7", 154.38, 48.6], ["M7", 165.18, 48.6], ["M7", 175.98, 48.6], ["M7", 186.78, 48.6],
  ["M7", 197.58, 48.6], ["M7", 208.38, 48.6], ["M7", 219.18, 48.6], ["M7", 229.98, 48.6], ["M7", 240.78, 48.6], ["M7", 251.58, 48.6], ["M7", 262.38, 48.6], ["M7", 273.18, 48.6], ["M7", 283.98, 48.6], ["M7", 294.78, 48.6], ["M7", 305.58, 48.6], ["M7", 316.38, 48.6], ["M7", 327.18, 48.6], ["M7", 337.98, 48.6], ["M7", 348.78, 48.6], ["M7", 359.58, 48.6], ["M7", 370.38, 48.6], ["M7", 381.18, 48.6],
  ["M7", 3.18, 59.4], ["M7", 13.98, 59.4], ["M7", 24.78, 59.4], ["M7", 35.58, 59.4], ["M7", 46.38, 59.4], ["M7", 57.18, 59.4], ["M7", 67.98, 59.4], ["M7", 78.78, 59.4], ["M7", 89.58, 59.4], ["M7", 100.38, 59.4], ["M7", 111.18, 59.4], ["M7", 121.98, 59.4], ["M7", 132.78, 59.4], ["M7", 143.58, 59.4], ["M7", 154.38, 59.4], ["M7", 165.18, 59.4], ["M7", 175.98, 59.4], ["M7", 186.78, 59.4],
  ["M7", 197.58, 59.4], ["M7", 208.38, 59.4], ["M7", 219.18, 59.4], ["M7", 229.98, 59.4], ["M7", 240.78, 59.4], ["M7", 251.58, 59.4], ["M7", 262.38, 59.4], ["M7", 273.18, 59.4], ["M7", 283.98, 59.4], ["M7", 294.78, 59.4], ["M7", 305.58, 59.4], ["M7", 316.38, 59.4], ["M7", 327.18, 59.4], ["M7", 337.98, 59.4], ["M7", 348.78, 59.4], ["M7", 359.58, 59.4], ["M7", 370.38, 59.4], ["M7", 381.18, 59.4],
  ["M7", 3.18, 70.2], ["M7", 13.98, 70.2], ["M7", 24.78, 70.2], ["M7", 35.58, 70.2], ["M7", 46.38, 70.2], ["M7", 57.18, 70.2], ["M7", 67.98, 70.2], ["M7", 78.78, 70.2], ["M7", 89.58, 70.2], ["M7", 100.38, 70.2], ["M7", 111.18, 70.2], ["M7", 121.98, 70.2], ["M7", 132.78, 70.2], ["M7", 143.58, 70.2], ["M7", 154.38, 70.2], ["M7", 165.18, 70.2], ["M7", 175.98, 70.2], ["M7", 186.78, 70.2],
  ["M7", 197.58, 70.2], ["M7", 208.38, 70.2], ["M7", 219.18, 70.2], ["M7", 229.98, 70.2], ["M7", 240.78, 70.2], ["M7", 251.58, 70.2], ["M7", 262.38, 70.2], ["M7", 273.18, 70.2], ["M7", 283.98, 70.2], ["M7", 294.78, 70.2], ["M7", 305.58, 70.2], ["M7", 316.38, 70.2], ["M7", 327.18, 70.2], ["M7", 337.98, 70.2], ["M7", 348.78, 70.2], ["M7", 359.58, 70.2], ["M7", 370.38, 70.2], ["M7", 381.18, 70.2],
  ["M7", 3.18, 81], ["M7", 13.98, 81], ["M7", 24.78, 81], ["M7", 35.58, 81], ["M7", 46.38, 81], ["M7", 57.18, 81], ["M7", 67.98, 81], ["M7", 78.78, 81], ["M7", 89.58, 81], ["M7", 100.38, 81], ["M7", 111.18, 81], ["M7", 121.98, 81], ["M7", 132.78, 81], ["M7", 143.58, 81], ["M7", 154.38, 81], ["M7", 165.18, 81], ["M7", 175.98, 81], ["M7", 186.78, 81],
  ["M7", 197.58, 81], ["M7", 208.38, 81], ["M7", 219.18, 81], ["M7", 229.98, 81], ["M7", 240.78, 81], ["M7", 251.58, 81], ["M7", 262.38, 81], ["M7", 273.18, 81], ["M7", 283.98, 81], ["M7", 294.78, 81], ["M7", 305.58, 81], ["M7", 316.38, 81], ["M7", 327.18, 81], ["M7", 337.98, 81], ["M7", 348.78, 81], ["M7", 359.58, 81], ["M7", 370.38, 81], ["M7", 381.18, 81],
  ["M7", 3.18, 91.8], ["M7", 13.98, 91.8], ["M7", 24.78, 91.8], ["M7", 35.58, 91.8], ["M7", 46.38, 91.8], ["M7", 57.18, 91.8], ["M7", 67.98, 91.8], ["M7", 78.78, 91.8], ["M7", 89.58, 91.8], ["M7", 100.38, 91.8], ["M7", 111.18, 91.8], ["M7", 121.98, 91.8], ["M7", 132.78, 91.8], ["M7", 143.58, 91.8], ["M7", 154.38, 91.8], ["M7", 165.18, 91.8], ["M7", 175.98, 91.8], ["M7", 186.78, 91.8],
  ["M7", 197.58, 91.8], ["M7", 208.38, 91.8], ["M7", 219.18, 91.8], ["M7", 229.98, 91.8], ["M7", 240.78, 91.8], ["M7", 251.58, 91.8], ["M7", 262.38, 91.8], ["M7", 273.18, 91.8], ["M7", 283.98, 91.8], ["M7", 294.78, 91.8], ["M7", 305.58, 91.8], ["M7", 316.38, 91.8], ["M7", 327.18, 91.8], ["M7", 337.98, 91.8], ["M7", 348.78, 91.8], ["M7", 359.58, 91.8], ["M7", 370.38, 91.8], ["M7", 381.18, 91.8],
  ["M7", 3.18, 102.6], ["M7", 13.98, 102.6], ["M7", 24.78, 102.6], ["M7", 35.58, 102.6], ["M7", 46.38, 102.6], ["M7", 57.18, 102.6], ["M7", 67.98, 102.6], ["M7", 78.78, 102.6], ["M7", 89.58, 102.6], ["M7", 100.38, 102.6], ["M7", 111.18, 102.6], ["M7", 121.98, 102.6], ["M7", 132.78, 102.6], ["M7", 143.58, 102.6], ["M7", 154.38, 102.6], ["M7", 165.18, 102.6], ["M7", 175.98, 102.6], ["M7", 186.78, 102.6],
  ["M7", 197.58, 102.6], ["M7", 208.38, 102.6], ["M7", 219.18, 102.6], ["M7", 229.98, 102.6], ["M7", 240.78, 102.6], ["M7", 251.58, 102.6], ["M7", 262.38, 102.6], ["M7", 273.18, 102.6], ["M7", 283.98, 102.6], ["M7", 294.78, 102.6], ["M7", 305.58, 102.6], ["M7", 316.38, 102.6], ["M7", 327.18, 102.6], ["M7", 337.98, 102.6], ["M7", 348.78, 102.6], ["M7", 359.58, 102.6], ["M7", 370.38, 102.6], ["M7", 381.18, 102.6],
  ["M7", 3.18, 113.4], ["M7", 13.98, 113.4], ["M7", 24.78, 113.4], ["M7", 35.58, 113.4], ["M7", 46.38, 113.4], ["M7", 57.18, 113.4], ["M7", 67.98, 113.4], ["M7", 78.78, 113.4], ["M7", 89.58, 113.4], ["M7", 100.38, 113.4], ["M7", 111.18, 113.4], ["M7", 121.98, 113.4], ["M7", 132.78, 113.4], ["M7", 143.58, 113.4], ["M7", 154.38, 113.4], ["M7", 165.18, 113.4], ["M7", 175.98, 113.4], ["M7", 186.78, 113.4],
  ["M7", 197.58, 113.4], ["M7", 208.38, 113.4], ["M7", 219.18, 113.4], ["M7", 229.98, 113.4], ["M7", 240.78, 113.4], ["M7", 251.58, 113.4], ["M7", 262.38, 113.4], ["M7", 273.18, 113.4], ["M7", 283.98, 113.4], ["M7", 294.78, 113.4], ["M7", 305.58, 113.4], ["M7", 316.38, 113.4], ["M7", 327.18, 113.4], ["M7", 337.98, 113.4], ["M7", 348.78, 113.4], ["M7", 359.58, 113.4], ["M7", 370.38, 113.4], ["M7", 381.18, 113.4],
  ["M7", 3.18, 124.2], ["M7", 13.98, 124.2], ["M7", 24.78, 124.2], ["M7", 35.58, 124.2], ["M7", 46.38, 124.2], ["M7", 57.18, 124.2], ["M7", 67.98, 124.2], ["M7", 78.78, 124.2], ["M7", 89.58, 124.2], ["M7", 100.38, 124.2], ["M7", 111.18, 124.2], ["M7", 121.98, 124.2], ["M7", 132.78, 124.2], ["M7", 143.58, 124.2], ["M7", 154.38, 124.2], ["M7", 165.18, 124.2], ["M7", 175.98, 124.2], ["M7", 186.78, 124.2],
  ["M7", 197.58, 124.2], ["M7", 208.38, 124.2], ["M7", 219.18, 124.2], ["M7", 229.98, 124.2], ["M7", 240.78, 124.2], ["M7", 251.58, 124.2], ["M7", 262.38, 124.2], ["M7", 273.18, 124.2], ["M7", 283.98, 124.2], ["M7", 294.78, 124.2], ["M7", 305.58, 124.2], ["M7", 316.38, 124.2], ["M7", 327.18, 124.2], ["M7", 337.98, 124.2], ["M7", 348.78, 124.2], ["M7", 359.58, 124.2], ["M7", 370.38, 124.2], ["M7", 381.18, 124.2],
  ["M7", 3.18, 135], ["M7", 13.98, 135], ["M7", 24.78, 135], ["M7", 35.58, 135], ["M7", 46.38, 135], ["M7", 57.18, 135], ["M7", 67.98, 135], ["M7", 78.78, 135], ["M7", 89.58, 135], ["M7", 100.38, 135], ["M7", 111.18, 135], ["M7", 121.98, 135], ["M7", 132.78, 135], ["M7", 143.58, 135], ["M7", 154.38, 135], ["M7", 165.18, 135], ["M7", 175.98, 135], ["M7", 186.78, 135],
  ["M7", 197.58, 135], ["M7", 208.38, 135], ["M7", 219.18, 135], ["M7", 229.98, 135], ["M7", 240.78, 135], ["M7", 251.58, 135], ["M7", 262.38, 135], ["M7", 273.18, 135], ["M7", 283.98, 135], ["M7", 294.78, 135], ["M7", 305.58, 135], ["M7", 316.38, 135], ["M7", 327.18, 135], ["M7", 337.98, 135], ["M7", 348.78, 135], ["M7", 359.58, 135], ["M7", 370.38, 135], ["M7", 381.18, 135],
  ["M7", 3.18, 145.8], ["M7", 13.98, 145.8], ["M7", 24.78, 145.8], ["M7", 35.58, 145.8], ["M7", 46.38, 145.8], ["M7", 57.18, 145.8], ["M7", 67.98, 145.8], ["M7", 78.78, 145.8], ["M7", 89.58, 145.8], ["M7", 100.38, 145.8], ["M7", 111.18, 145.8], ["M7", 121.98, 145.8], ["M7", 132.78, 145.8], ["M7", 143.58, 145.8], ["M7", 154.38, 145.8], ["M7", 165.18, 145.8], ["M7", 175.98, 145.8], ["M7", 186.78, 145.8],
  ["M7", 197.58, 145.8], ["M7", 208.38, 145.8], ["M7", 219.18, 145.8], ["M7", 229.98, 145.8], ["M7", 240.78, 145.8], ["M7", 251.58, 145.8], ["M7", 262.38, 145.8], ["M7", 273.18, 145.8], ["M7", 283.98, 145.8], ["M7", 294.78, 145.8], ["M7", 305.58, 145.8], ["M7", 316.38, 145.8], ["M7", 327.18, 145.8], ["M7", 337.98, 145.8], ["M7", 348.78, 145.8], ["M7", 359.58, 145.8], ["M7", 370.38, 145.8], ["M7", 381.18, 145.8],
  ["M7", 3.18, 156.6], ["M7", 13.98, 156.6], ["M7", 24.78, 156.6], ["M7", 35.58, 156.6], ["M7", 46.38, 156.6], ["M7", 57.18, 156.6], ["M7", 67.98, 156.6], ["M7", 78.78, 156.6], ["M7", 89.58, 156.6], ["M7", 100.38, 156.6], ["M7", 111.18, 156.6], ["M7", 121.98, 156.6], ["M7", 132.78, 156.6], ["M7", 143.58, 156.6], ["M7", 154.38, 156.6], ["M7", 165.18, 156.6], ["M7", 175.98, 156.6], ["M7", 186.78, 156.6],
  ["M7", 197.58, 156.6], ["M7", 208.38, 156.6], ["M7", 219.18, 156.6], ["M7", 229.98, 156.6], ["M7", 240.78, 156.6], ["M7", 251.58, 156.6], ["M7", 262.38, 156.6], ["M7", 273.18, 156.6], ["M7", 283.98, 156.6], ["M7", 294.78, 156.6], ["M7", 305.58, 156.6], ["M7", 316.38, 156.6], ["M7", 327.18, 156.6], ["M7", 337.98, 156.6], ["M7", 348.78, 156.6], ["M7", 359.58, 156.6], ["M7", 370.38, 156.6], ["M7", 381.18, 156.6],
]
sources.VSS = [
  ["M7", 2.54, 5.4], ["M7", 13.34, 5.4], ["M7", 24.14, 5.4], ["M7", 34.94, 5.4], ["M7", 45.74, 5.4], ["M7", 56.54, 5.4], ["M7", 67.34, 5.4], ["M7", 78.14, 5.4], ["M7", 88.94, 5.4], ["M7", 99.74, 5.4], ["M7", 110.54, 5.4], ["M7", 121.34, 5.4], ["M7", 132.14, 5.4], ["M7", 142.94, 5.4], ["M7", 153.74, 5.4], ["M7", 164.54, 5.4], ["M7", 175.34, 5.4], ["M7", 186.14, 5.4],
  ["M7", 196.94, 5.4], ["M7", 207.74, 5.4], ["M7", 218.54, 5.4], ["M7", 229.34, 5.4], ["M7", 240.14, 5.4], ["M7", 250.94, 5.4], ["M7", 261.74, 5.4], ["M7", 272.54, 5.4], ["M7", 283.34, 5.4], ["M7", 294.14, 5.4], ["M7", 304.94, 5.4], ["M7", 315.74, 5.4], ["M7", 326.54, 5.4], ["M7", 337.34, 5.4], ["M7", 348.14, 5.4], ["M7", 358.94, 5.4], ["M7", 369.74, 5.4], ["M7", 380.54, 5.4],
  ["M7", 2.54, 16.2], ["M7", 13.34, 16.2], ["M7", 24.14, 16.2], ["M7", 34.94, 16.2], ["M7", 45.74, 16.2], ["M7", 56.54, 16.2], ["M7", 67.34, 16.2], ["M7", 78.14, 16.2], ["M7", 88.94, 16.2], ["M7", 99.74, 16.2], ["M7", 110.54, 16.2], ["M7", 121.34, 16.2], ["M7", 132.14, 16.2], ["M7", 142.94, 16.2], ["M7", 153.74, 16.2], ["M7", 164.54, 16.2], ["M7", 175.34, 16.2], ["M7", 186.14, 16.2],
  ["M7", 196.94, 16.2], ["M7", 207.74, 16.2], ["M7", 218.54, 16.2], ["M7", 229.34, 16.2], ["M7", 240.14, 16.2], ["M7", 250.94, 16.2], ["M7", 261.74, 16.2], ["M7", 272.54, 16.2], ["M7", 283.34, 16.2], ["M7", 294.14, 16.2], ["M7", 304.94, 16.2], ["M7", 315.74, 16.2], ["M7", 326.54, 16.2], ["M7", 337.34, 16.2], ["M7", 348.14, 16.2], ["M7", 358.94, 16.2], ["M7", 369.74, 16.2], ["M7", 380.54, 16.2],
  ["M7", 2.54, 27], ["M7", 13.34, 27], ["M7", 24.14, 27], ["M7", 34.94, 27], ["M7", 45.74, 27], ["M7", 56.54, 27], ["M7", 67.34, 27], ["M7", 78.14, 27], ["M7", 88.94, 27], ["M7", 99.74, 27], ["M7", 110.54, 27], ["M7", 121.34, 27], ["M7", 132.14, 27], ["M7", 142.94, 27], ["M7", 153.74, 27], ["M7", 164.54, 27], ["M7", 175.34, 27], ["M7", 186.14, 27],
  ["M7", 196.94, 27], ["M7", 207.74, 27], ["M7", 218.54, 27], ["M7", 229.34, 27], ["M7", 240.14, 27], ["M7", 250.94, 27], ["M7", 261.74, 27], ["M7", 272.54, 27], ["M7", 283.34, 27], ["M7", 294.14, 27], ["M7", 304.94, 27], ["M7", 315.74, 27], ["M7", 326.54, 27], ["M7", 337.34, 27], ["M7", 348.14, 27], ["M7", 358.94, 27], ["M7", 369.74, 27], ["M7", 380.54, 27],
  ["M7", 2.54, 37.8], ["M7", 13.34, 37.8], ["M7", 24.14, 37.8], ["M7", 34.94, 37.8], ["M7", 45.74, 37.8], ["M7", 56.54, 37.8], ["M7", 67.34, 37.8], ["M7", 78.14, 37.8], ["M7", 88.94, 37.8], ["M7", 99.74, 37.8], ["M7", 110.54, 37.8], ["M7", 121.34, 37.8], ["M7", 132.14, 37.8], ["M7", 142.94, 37.8], ["M7", 153.74, 37.8], ["M7", 164.54, 37.8], ["M7", 175.34, 37.8], ["M7", 186.14, 37.8],
  ["M7", 196.94, 37.8], ["M7", 207.74, 37.8], ["M7", 218.54, 37.8], ["M7", 229.34, 37.8], ["M7", 240.14, 37.8], ["M7", 250.94, 37.8], ["M7", 261.74, 37.8], ["M7", 272.54, 37.8], ["M7", 283.34, 37.8], ["M7", 294.14, 37.8], ["M7", 304.94, 37.8], ["M7", 315.74, 37.8], ["M7", 326.54, 37.8], ["M7", 337.34, 37.8], ["M7", 348.14, 37.8], ["M7", 358.94, 37.8], ["M7", 369.74, 37.8], ["M7", 380.54, 37.8],
  ["M7", 2.54, 48.6], ["M7", 13.34, 48.6], ["M7", 24.14, 48.6], ["M7", 34.94, 48.6], ["M7", 45.74, 48.6], ["M7", 56.54, 48.6], ["M7", 67.34, 48.6], ["M7", 78.14, 48.6], ["M7", 88.94, 48.6], ["M7", 99.74, 48.6], ["M7", 110.54, 48.6], ["M7", 121.34, 48.6], ["M7", 132.14, 48.6], ["M7", 142.94, 48.6], ["M7", 153.74, 48.6], ["M7", 164.54, 48.6], ["M7", 175.34, 48.6], ["M7", 186.14, 48.6],
  ["M7", 196.94, 48.6], ["M7", 207.74, 48.6], ["M7", 218.54, 48.6], ["M7", 229.34, 48.6], ["M7", 240.14, 48.6], ["M7", 250.94, 48.6], ["M7", 261.74, 48.6], ["M7", 272.54, 48.6], ["M7", 283.34, 48.6], ["M7", 294.14, 48.6], ["M7", 304.94, 48.6], ["M7", 315.74, 48.6], ["M7", 326.54, 48.6], ["M7", 337.34, 48.6], ["M7", 348.14, 48.6], ["M7", 358.94, 48.6], ["M7", 369.74, 48.6], ["M7", 380.54, 48.6],
  ["M7", 2.54, 59.4], ["M7", 13.34, 59.4], ["M7", 24.14, 59.4], ["M7", 34.94, 59.4], ["M7", 45.74, 59.4], ["M7", 56.54, 59.4], ["M7", 67.34, 59.4], ["M7", 78.14, 59.4], ["M7", 88.94, 59.4], ["M7", 99.74, 59.4], ["M7", 110.54, 59.4], ["M7", 121.34, 59.4], ["M7", 132.14, 59.4], ["M7", 142.94, 59.4], ["M7", 153.74, 59.4], ["M7", 164.54, 59.4], ["M7", 175.34, 59.4], ["M7", 186.14, 59.4],
  ["M7", 196.94, 59.4], ["M7", 207.74, 59.4], ["M7", 218.54, 59.4], ["M7", 229.34, 59.4], ["M7", 240.14, 59.4], ["M7", 250.94, 59.4], ["M7", 261.74, 59.4], ["M7", 272.54, 59.4], ["M7", 283.34, 59.4], ["M7", 294.14, 59.4], ["M7", 304.94, 59.4], ["M7", 315.74, 59.4], ["M7", 326.54, 59.4], ["M7", 337.34, 59.4], ["M7", 348.14, 59.4], ["M7", 358.94, 59.4], ["M7", 369.74, 59.4], ["M7", 380.54, 59.4],
  ["M7", 2.54, 70.2], ["M7", 13.34, 70.2], ["M7", 24.14, 70.2], ["M7", 34.94, 70.2], ["M7", 45.74, 70.2], ["M7", 56.54, 70.2], ["M7", 67.34, 70.2], ["M7", 78.14, 70.2], ["M7", 88.94, 70.2], ["M7", 99.74, 70.2], ["M7", 110.54, 70.2], ["M7", 121.34, 70.2], ["M7", 132.14, 70.2], ["M7", 142.94, 70.2], ["M7", 153.74, 70.2], ["M7", 164.54, 70.2], ["M7", 175.34, 70.2], ["M7", 186.14, 70.2],
  ["M7", 196.94, 70.2], ["M7", 207.74, 70.2], ["M7", 218.54, 70.2], ["M7", 229.34, 70.2], ["M7", 240.14, 70.2], ["M7", 250.94, 70.2], ["M7", 261.74, 70.2], ["M7", 272.54, 70.2], ["M7", 283.34, 70.2], ["M7", 294.14, 70.2], ["M7", 304.94, 70.2], ["M7", 315.74, 70.2], ["M7", 326.54, 70.2], ["M7", 337.34, 70.2], ["M7", 348.14, 70.2], ["M7", 358.94, 70.2], ["M7", 369.74, 70.2], ["M7", 380.54, 70.2],
  ["M7", 2.54, 81], ["M7", 13.34, 81], ["M7", 24.14, 81], ["M7", 34.94, 81], ["M7", 45.74, 81], ["M7", 56.54, 81], ["M7", 67.34, 81], ["M7", 78.14, 81], ["M7", 88.94, 81], ["M7", 99.74, 81], ["M7", 110.54, 81], ["M7", 121.34, 81], ["M7", 132.14, 81], ["M7", 142.94, 81], ["M7", 153.74, 81], ["M7", 164.54, 81], ["M7", 175.34, 81], ["M7", 186.14, 81],
  ["M7", 196.94, 81], ["M7", 207.74, 81], ["M7", 218.54, 81], ["M7", 229.34, 81], ["M7", 240.14, 81], ["M7", 250.94, 81], ["M7", 261.74, 81], ["M7", 272.54, 81], ["M7", 283.34, 81], ["M7", 294.14, 81], ["M7", 304.94, 81], ["M7", 315.74, 81], ["M7", 326.54, 81], ["M7", 337.34, 81], ["M7", 348.14, 81], ["M7", 358.94, 81], ["M7", 369.74, 81], ["M7", 380.54, 81],
  ["M7", 2.54, 91.8], ["M7", 13.34, 91.8], ["M7", 24.14, 91.8], ["M7", 34.94, 91.8], ["M7", 45.74, 91.8], ["M7", 56.54, 91.8], ["M7", 67.34, 91.8], ["M7", 78.14, 91.8], ["M7", 88.94, 91.8], ["M7", 99.74, 91.8], ["M7", 110.54, 91.8], ["M7", 121.34, 91.8], ["M7", 132.14, 91.8], ["M7", 142.94, 91.8], ["M7", 153.74, 91.8], ["M7", 164.54, 91.8], ["M7", 175.34, 91.8], ["M7", 186.14, 91.8],
  ["M7", 196.94, 91.8], ["M7", 207.74, 91.8], ["M7", 218.54, 91.8], ["M7", 229.34, 91.8], ["M7", 240.14, 91.8], ["M7", 250.94, 91.8], ["M7", 261.74, 91.8], ["M7", 272.54, 91.8], ["M7", 283.34, 91.8], ["M7", 294.14, 91.8], ["M7", 304.94, 91.8], ["M7", 315.74, 91.8], ["M7", 326.54, 91.8], ["M7", 337.34, 91.8], ["M7", 348.14, 91.8], ["M7", 358.94, 91.8], ["M7", 369.74, 91.8], ["M7", 380.54, 91.8],
  ["M7", 2.54, 102.6], ["M7", 13.34, 102.6], ["M7", 24.14, 102.6], ["M7", 34.94, 102.6], ["M7", 45.74, 102.6], ["M7", 56.54, 102.6], ["M7", 67.34, 102.6], ["M7", 78.14, 102.6], ["M7", 88.94, 102.6], ["M7", 99.74, 102.6], ["M7", 110.54, 102.6], ["M7", 121.34, 102.6], ["M7", 132.14, 102.6], ["M7", 142.94, 102.6], ["M7", 153.74, 102.6], ["M7", 164.54, 102.6], ["M7", 175.34, 102.6], ["M7", 186.14, 102.6],
  ["M7", 196.94, 102.6], ["M7", 207.74, 102.6], ["M7", 218.54, 102.6], ["M7", 229.34, 102.6], ["M7", 240.14, 102.6], ["M7", 250.94, 102.6], ["M7", 261.74, 102.6], ["M7", 272.54, 102.6], ["M7", 283.34, 102.6], ["M7", 294.14, 102.6], ["M7", 304.94, 102.6], ["M7", 315.74, 102.6], ["M7", 326.54, 102.6], ["M7", 337.34, 102.6], ["M7", 348.14, 102.6], ["M7", 358.94, 102.6], ["M7", 369.74, 102.6], ["M7", 380.54, 102.6],
  ["M7", 2.54, 113.4], ["M7", 13.34, 113.4], ["M7", 24.14, 113.4], ["M7", 34.94, 113.4], ["M7", 45.74, 113.4], ["M7", 56.54, 113.4], ["M7", 67.34, 113.4], ["M7", 78.14, 113.4], ["M7", 88.94, 113.4], ["M7", 99.74, 113.4], ["M7", 110.54, 113.4], ["M7", 121.34, 113.4], ["M7", 132.14, 113.4], ["M7", 142.94, 113.4], ["M7", 153.74, 113.4], ["M7", 164.54, 113.4], ["M7", 175.34, 113.4], ["M7", 186.14, 113.4],
  ["M7", 196.94, 113.4], ["M7", 207.74, 113.4], ["M7", 218.54, 113.4], ["M7", 229.34, 113.4], ["M7", 240.14, 113.4], ["M7", 250.94, 113.4], ["M7", 261.74, 113.4], ["M7", 272.54, 113.4], ["M7", 283.34, 113.4], ["M7", 294.14, 113.4], ["M7", 304.94, 113.4], ["M7", 315.74, 113.4], ["M7", 326.54, 113.4], ["M7", 337.34, 113.4], ["M7", 348.14, 113.4], ["M7", 358.94, 113.4], ["M7", 369.74, 113.4], ["M7", 380.54, 113.4],
  ["M7", 2.54, 124.2], ["M7", 13.34, 124.2], ["M7", 24.14, 124.2], ["M7", 34.94, 124.2], ["M7", 45.74, 124.2], ["M7", 56.54, 124.2], ["M7", 67.34, 124.2], ["M7", 78.14, 124.2], ["M7", 88.94, 124.2], ["M7", 99.74, 124.2], ["M7", 110.54, 124.2], ["M7", 121.34, 124.2], ["M7", 132.14, 124.2], ["M7", 142.94, 124.2], ["M7", 153.74, 124.2], ["M7", 164.54, 124.2], ["M7", 175.34, 124.2], ["M7", 186.14, 124.2],
  ["M7", 196.94, 124.2], ["M7", 207.74, 124.2], ["M7", 218.54, 124.2], ["M7", 229.34, 124.2], ["M7", 240.14, 124.2], ["M7", 250.94, 124.2], ["M7", 261.74, 124.2], ["M7", 272.54, 124.2], ["M7", 283.34, 124.2], ["M7", 294.14, 124.2], ["M7", 304.94, 124.2], ["M7", 315.74, 124.2], ["M7", 326.54, 124.2], ["M7", 337.34, 124.2], ["M7", 348.14, 124.2], ["M7", 358.94, 124.2], ["M7", 369.74, 124.2], ["M7", 380.54, 124.2],
  ["M7", 2.54, 135], ["M7", 13.34, 135], ["M7", 24.14, 135], ["M7", 34.94, 135], ["M7", 45.74, 135], ["M7", 56.54, 135], ["M7", 67.34, 135], ["M7", 78.14, 135], ["M7", 88.94, 135], ["M7", 99.74, 135], ["M7", 110.54, 135], ["M7", 121.34, 135], ["M7", 132.14, 135], ["M7", 142.94, 135], ["M7", 153.74, 135], ["M7", 164.54, 135], ["M7", 175.34, 135], ["M7", 186.14, 135],
  ["M7", 196.94, 135], ["M7", 207.74, 135], ["M7", 218.54, 135], ["M7", 229.34, 135], ["M7", 240.14, 135], ["M7", 250.94, 135], ["M7", 261.74, 135], ["M7", 272.54, 135], ["M7", 283.34, 135], ["M7", 294.14, 135], ["M7", 304.94, 135], ["M7", 315.74, 135], ["M7", 326.54, 135], ["M7", 337.34, 135], ["M7", 348.14, 135], ["M7", 358.94, 135], ["M7", 369.74, 135], ["M7", 380.54, 135],
  ["M7", 2.54, 145.8], ["M7", 13.34, 145.8], ["M7", 24.14, 145.8], ["M7", 34.94, 145.8], ["M7", 45.74, 145.8], ["M7", 56.54, 145.8], ["M7", 67.34, 145.8], ["M7", 78.14, 145.8], ["M7", 88.94, 145.8], ["M7", 99.74, 145.8], ["M7", 110.54, 145.8], ["M7", 121.34, 145.8], ["M7", 132.14, 145.8], ["M7", 142.94, 145.8], ["M7", 153.74, 145.8], ["M7", 164.54, 145.8], ["M7", 175.34, 145.8], ["M7", 186.14, 145.8],
  ["M7", 196.94, 145.8], ["M7", 207.74, 145.8], ["M7", 218.54, 145.8], ["M7", 229.34, 145.8], ["M7", 240.14, 145.8], ["M7", 250.94, 145.8], ["M7", 261.74, 145.8], ["M7", 272.54, 145.8], ["M7", 283.34, 145.8], ["M7", 294.14, 145.8], ["M7", 304.94, 145.8], ["M7", 315.74, 145.8], ["M7", 326.54, 145.8], ["M7", 337.34, 145.8], ["M7", 348.14, 145.8], ["M7", 358.94, 145.8], ["M7", 369.74, 145.8], ["M7", 380.54, 145.8],
  ["M7", 2.54, 156.6], ["M7", 13.34, 156.6], ["M7", 24.14, 156.6], ["M7", 34.94, 156.6], ["M7", 45.74, 156.6], ["M7", 56.54, 156.6], ["M7", 67.34, 156.6], ["M7", 78.14, 156.6], ["M7", 88.94, 156.6], ["M7", 99.74, 156.6], ["M7", 110.54, 156.6], ["M7", 121.34, 156.6], ["M7", 132.14, 156.6], ["M7", 142.94, 156.6], ["M7", 153.74, 156.6], ["M7", 164.54, 156.6], ["M7", 175.34, 156.6], ["M7", 186.14, 156.6],
  ["M7", 196.94, 156.6], ["M7", 207.74, 156.6], ["M7", 218.54, 156.6], ["M7", 229.34, 156.6], ["M7", 240.14, 156.6], ["M7", 250.94, 156.6], ["M7", 261.74, 156.6], ["M7", 272.54, 156.6], ["M7", 283.34, 156.6], ["M7", 294.14, 156.6], ["M7", 304.94, 156.6], ["M7", 315.74, 156.6], ["M7", 326.54, 156.6], ["M7", 337.34, 156.6], ["M7", 348.14, 156.6], ["M7", 358.94, 156.6], ["M7", 369.74, 156.6], ["M7", 380.54, 156.6],
]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes into a partition or from the axi_clk segment to the core one"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "mdp_subch"
lef = "$build/mdp_subch_c0/views/mdp_subch.lef"
gds = "$build/mdp_subch_c0/final.gds"
lib = { slow = "$build/mdp_subch_c0/views/mdp_subch_slow.lib", fast = "$build/mdp_subch_c0/views/mdp_subch_fast.lib", typical = "$build/mdp_subch_c0/views/mdp_subch_typical.lib" }
report = "$build/signoff/mdp_subch_c0/report.json"

[[inserted]]
hold = { scan_en = 0, "u_subch*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement and again by clock leaf once the tree is built, and enter each partition through a lockup latch, so the partitions' scan inputs are held like the scan enable"

[[allow]]
what = "constant_output"
names = [
  "s_axi_bresp", "s_axi_rresp", "s_axi_rdata[16]", "s_axi_rdata[17]",
  "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]",
  "s_axi_rdata[25]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"
]
reason = "every response is OKAY, and the upper half of the ID register has constant bits, which read zero in every register"

[[allow]]
what = "unread_input"
names = [
  "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
  "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[7]",
  "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]",
  "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"
]
reason = "registers are whole words of at most seven bits, so the byte offset of an address, the upper write data and the upper byte strobes are never read"
