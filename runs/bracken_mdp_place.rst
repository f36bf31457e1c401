Top placement
=============

``make place LEVEL=bracken_mdp`` places the top's own logic around the four
partitions, which stand as blocks with the LEF abstract and the slow Liberty
view of the placed partition (ideal clock, no tree yet). In the first two
runs the die is 380.160 x 159.300 um (2.39 to 1), with channels of
10.368 um, a 3.24 um band and a 24.3 um strip. Both logs lie in the strip under their channels, turned
R270 so that their pins face north. The corner, derates and uncertainty are
those of the partition run.

First run
---------

Eight core endpoints failed, none of them between registers of the top::

    u_subch2/scan_en (mdp_subch)   290.7  354.6  -63.9 (VIOLATED)
    scan_out[3] (output)           492.0  531.1  -39.1 (VIOLATED)
    ctl_rp_req_1 (output)          492.0  513.2  -21.2 (VIOLATED)
    ctl_rd_valid_3 (output)        492.0  495.2   -3.2 (VIOLATED)

- ``scan_en``. The top's buffer tree from the west pin to the far partition
  takes 355 ps, and the partition view asks for the pin 631 ps before the
  clock, because the partition flow constraints give ``scan_en`` no input
  delay and its own tree of 590 ps to 6,400 scan enables meets them with
  room. The two trees are budgeted apart. The partition constraints should
  give ``scan_en`` the top's share as input delay (about 400 ps), so that the
  partition builds a faster tree. This path only exists while ``scan_en`` is
  left free for the flow, since sign-off holds it in each mode.
- ``scan_out``. The last link of each chain runs from ``u_subch3`` at the east
  end to the scan pins at the west edge, about 300 um, under the 430 ps
  functional budget of the flow constraints. The port only matters in shift
  (3.0 ns), so it wants the shift budget in the flow constraints.
- ``ctl_rp_req_1``. In ``rtl/mdp_retry_walk.sv``, ``ctl_rp_req`` is
  ``req_q && !walk_end && !empty_end``, four gates behind the alert register
  in the strip, and the pin is on the north edge 160 um away. The request
  should come straight from a register (compute its next state and register
  it), which leaves the whole output budget to the wire through the channel.
- ``ctl_rd_valid_3``. The top's port hold starts at ``core_stage1`` near the
  west end and reaches the gate of the easternmost output through twelve
  buffers. It misses by 3 ps, and a copy of the first reset stage per
  subchannel, placed near its outputs, would close it.

Second run
----------

The partition was placed again with ``ALIGN_DEPTH`` 6 and its views were
written anew, and the top met with 36.7 ps to spare. The new view asks for
``scan_en`` 577 ps before the clock instead of 631 ps, and the request paths
met with 36.7 ps (``ctl_rp_req_0``) and 56.7 ps (``ctl_rp_req_1``) with no change
made for them. Neither fix above was made, so these margins rest on the placement of
the day and can close again with the next partition build.

Third run
---------

The partition grew by about 130 flops and its outline to 86.400 x 130.680 um,
so the top's die grew to 387.072 x 158.220 um (2.45 to 1). The view of the
new partition asks for ``scan_en`` 717 ps before the clock, and the top's
tree to ``u_subch3`` takes 208 ps::

    u_subch3/scan_en (mdp_subch)   205.1  208.1   -3.0 (VIOLATED)
    u_subch2/scan_en (mdp_subch)   210.6  187.7   22.9 (MET)
    scan_out[0] (output)           492.0  465.8   26.2 (MET)
    ctl_rp_req_1 (output)          492.0  462.4   29.6 (MET)
    ctl_wr_ready_0 (output)        492.0  458.9   33.1 (MET)

This is the ``scan_en`` split of the first run again, now held within the
target only because the top's tree is short. It follows the partition's
tree, which its constraints leave free to take up to a whole period. The
``ctl_wr_ready_0`` path now runs through the partition from ``rp_hold``
(see the partition record) and meets with 33 ps.

The port buffers sit where the plan puts them: 2,212 in the north band,
2,655 in the strip and 68 in the channels. The registers of the AXI slave
lie in a region at the west end of the strip.

=======================  ==========  ==========  ==========  =============
figure                   first run   second run  third run   target
=======================  ==========  ==========  ==========  =============
setup WNS (ps)           -63.9       36.7        -3.0        -48 or better
setup TNS (ps)           -167.2      0.0         -3.0
worst without scan (ps)  -21.2       36.7        29.6
hold WNS, ideal (ps)     24.1        20.3        30.0
replay path slack (ps)   370.5       368.2       312.4
cells                    11,306      11,419      11,784
cell area (um2)          1,408.5     1,417.2     1,446.0
SLVT share               1.6%        3.0%        4.1%        35% at most
global route overflow    not run     0           0
=======================  ==========  ==========  ==========  =============

In the third run the replay path runs from the log's clock through 240 ps of
access (with its 10% derate) and one buffer to ``u_subch0/rp_slot`` in
295 ps, and the partition view adds 315 ps up to the hold-buffer address and
its setup, which leaves 312 ps.
With ideal clocks this leaves out the 40 ps early SRAM clocks and the
OCV of the unshared clock paths, which the plan's 25 ps spare must cover.

Not checked: the clock tree and its balance to the partitions' mean arrival,
lockup latches between chain segments, hold at the fast corner, routing and
flat timing across the hierarchy.
