Partition outline step
======================

The partition outline is sized so that the scan cells fill 46% of the core
less the hold-buffer stack and its halo, keeping the first cut's aspect. The
die first moved in steps of 1.728 um across (the common step of the site and
the vertical tracks) and 2.16 um up (rows and M4 tracks), and only the two
neighbouring steps of each side were tried. With 3,417 um2 of scan cells the
nearest outline was 86.400 x 129.600 um::

    die_um 86.400 129.600
    utilization 0.4639

That is inside the check's 1.5 points, but 0.4 points off for no reason of
the design. The height step does not need the M4 tracks, because placing a
macro snaps its pins onto them, so we took two rows (0.54 um) as the height
step and tried two steps each way, with the aspect held within 3%.

The next run stopped in the stage checks after global placement::

    FAULT: macro u_hold_buffer.u_half1.u_macro leaves the core

The upper macro was set flush with the top of the core, and the snap of its
pins onto the M4 tracks lifted it past the core edge, which the old height
step had hidden. Starting it half a track lower was not enough, because the
snap is not bounded by half a track (the next outline lifted it 0.036 um
above where it was asked). The upper macro is now placed, compared with the
core edge and set one track lower until it stays inside, and the lower one
goes one track below the upper one's final edge.

=====================  ================  ================  ============
figure                 steps 1.728/2.16  steps 1.728/0.54  target
=====================  ================  ================  ============
scan cells (um2)       3,416.6           3,416.6
die (um)               86.400 x 129.600  86.400 x 130.680
utilization            0.4639            0.4583            0.46
macro inside the core  yes               no, then yes
=====================  ================  ================  ============

The address and control pins of both macros stay within 8 um of the stack's
middle, as the floorplan check confirms.
