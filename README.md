# Bracken-MDP

Bracken-MDP is the data path between a server memory controller and the DFI
5.0 PHY of two DDR5 RDIMM channels: write gearbox, per-device write CRC-8,
RS(10,8) symbol ECC over GF(2^8), and write retry from a hold buffer when a
DIMM raises ALERT_n. It is built in ASAP7 at 1.05 GHz (DDR5-8400 at DFI 1:4)
as four copies of one hardened subchannel partition (`mdp_subch`) under a
top (`bracken_mdp`) with the replay sequencers, their write-order logs and
the AXI4-Lite registers, about 120,500 placed cells at A0 and 113,300 at
C0, and 10 SRAMs in all.

![Routed top level: four partitions with their hold-buffer macros on the west side, and the strip along the south edge](doc/layout.png)

The picture is the routed A0 top of commit `344dc82` (`make doc-image`).

![Routed C0 top level: the same outline, partitions and strip, with the partitions' cells drawn through](doc/layout_c0.png)

The second picture is the routed C0 top of the same commit
(`make doc-image-c0`).
The specification is in `doc/` (`spec.rst`, `interface.rst`,
`design_review.rst`, `replay_model.rst`, `integration.rst`,
`verification.rst`).

**Status.** `make signoff` ran as a whole on commit `3b340e7`, in a fresh
clone with an empty build folder, and passed all 39 steps in 127 minutes:
every level of A0, B0 and C0 laid out from its sources with SIGNOFF PASS
for `mdp_subch`, `bracken_mdp`, `mdp_subch_b0`, `bracken_mdp_b0`,
`mdp_subch_c0` and `bracken_mdp_c0`, every own check, flat timing of A0,
B0 and C0, and the clock transitions (`make clock-slew`: every clock pin of
the six configurations within the constraints' 60 ps on clock paths in each
mode at SS, TT and FF, on sign-off's extraction). Its layouts and figures
equal those recorded from the run of `344dc82`, whose design, constraint,
flow and testbench files it shares (`runs/clock_slew.rst`). On the build of
`344dc82`, `make handoff` collected the views of every level and revision
(each SDC's reference register within 0.6 ps of its level's mean arrival at
every corner), and `make handoff-read` and `make handoff-read-fails`
passed.

Releases 1.0 and 1.1 below form the write CRC bit-reversed against DDR5's
order (interface, section Write CRC), so a DRAM with write CRC on would flag
almost every write of theirs. Releases 1.0 to 1.2 have clock pins over
60 ps at SS, which sign-off, judging clock transitions at TT, passes: the
partition's driver of its hold-buffer macros' clock pins (62.87 ps) and,
at the top, the `clk` port's driver and the register tree's first delay
buffer (66 ps at A0, 73 ps at C0 on the flow's extraction). No release is
declared on the present layouts.

**C0.** Revision C0 is a full-layer stepping that keeps the RTL, macros,
outlines and pins of A0, takes the aging guard into its base flow, and
recovers hold cells: scan chains stitched again by clock leaf after the
tree, hold repaired with the kit's delay cells at measured margins, the
partition's minimum input delays built from measured items, and an ECO
stage on the routed database (`doc/spec.rst`, sections C0 input budgets and
C0 revision; `runs/c0_layout.rst`).

## Targets and results

Figures come from the whole sign-off runs of the layouts of commit
`344dc82` in its `make signoff` run (slow corner SS 0.63 V 100 C and fast
corner FF, 5% derates, 10% on the SRAMs, extracted parasitics, propagated
clocks) and from the project's own checks of the same databases
(`runs/clock_slew.rst`). The run of `3b340e7` from an empty build folder
gave the same figures. The SRAMs have only a typical view and an abstract, so every figure on an SRAM
path is an estimate. C0 and B0 hold 10 ps of hold uncertainty and 80 ps of
data transition throughout, A0 5 ps and 120 ps.

| target | specification | partition `mdp_subch` | top `bracken_mdp` | C0 partition | C0 top |
|---|---|---|---|---|---|
| read throughput per channel | at least 67.2 GB/s | 67.20 GB/s (bench `workload`) | 67.20 GB/s | 67.20 GB/s | 67.20 GB/s |
| write throughput per channel | at least 59.7 GB/s | 59.73 GB/s | 59.73 GB/s | 59.73 GB/s | 59.73 GB/s |
| write latency, line's first beat to DFI write data | at most 6 cycles | 6 cycles (bench `workload`) | 6 cycles | 6 cycles | 6 cycles |
| read latency, DFI read data to controller read data | at most 7 cycles without rank skew | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| setup at SS, 0.952 ns | not negative | +87.0 ps | +24.3 ps | +57.1 ps | +42.2 ps |
| hold at FF | not negative | +8.4 ps | +10.8 ps | +1.6 ps | +4.9 ps |
| data transition | at most 120 ps (A0), 80 ps (C0) | 103.0 ps at SS | 80.0 ps at SS | 76.0 ps at SS | 73.6 ps at SS |
| clock transition | at most 60 ps at every corner | 51.8 ps at SS (`make clock-slew`), 34.2 ps at TT | 49.5 ps at SS, 36.0 ps at TT | 51.9 ps at SS, 38.8 ps at TT | 51.3 ps at SS, 38.7 ps at TT |
| static IR drop | 0.8% partition, 1.2% top | 0.68% (VDD), 0.63% (VSS) | 1.04% (VSS), 0.90% (VDD), feed points every 10.8 um | 0.59% (VDD), 0.59% (VSS) | 1.03% (VSS), 0.90% (VDD) |
| DRC and router markers | none beyond a stock block | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| size | partition about 24,000, top about 12,000 own cells | 16,773 synthesized (ALIGN_DEPTH 6), 25,835 placed (routed database) | 7,210 synthesized, 17,153 placed | 16,773 synthesized, 24,322 placed | 7,210 synthesized, 15,965 placed |
| outline (goal) | at most 11,400 um2 and 62,000 um2 | 11,337 um2, 86.4 x 131.22 um | 61,452 um2, 387.072 x 158.760 um (2.44 : 1) | as A0 (`make lef-match`) | as A0 (`make lef-match`) |
| partition utilization | 46% (cells over core less macros and halos) | 45.9% | | 45.9% |  |
| channels between partitions | at most 12 um | | 10.368 um |  | 10.368 um |
| routing layers | partition M1-M6, top M1-M7 | M1-M6 in the flow's settings (`make check-floorplan`) | M1-M7 | as A0 | as A0 |
| SLVT share | at most 35% of cells | 0.02% (placed netlist) | 2.89% (placed netlist), 0.43% over the design | 0.46% (final netlist) | 6.39% (final netlist), 1.30% over the design |
| coverage | 90% of lines and branches | 100% and 100% | 99.85% and 98.49% | 100% and 100% | 99.85% and 98.49% |
| mutants, default draw | 85% of 30, 70% of 20 in control | 96.7% and 90% | 100% and 95% | 96.7% and 90% | 100% and 95% |
| power, workload run | | 33.78 mW | 153.55 mW (partitions included) | 33.46 mW | 151.59 mW (partitions included) |
| flat timing of the whole hierarchy | not negative | A0, both levels flat: setup +50.9 ps at SS, hold +8.4 ps at FF and +14.3 ps at SS, every corner and mode (`make flat-timing`) | | C0 flat: setup +40.4 ps at SS, hold +4.8 ps at FF and +24.0 ps at SS, every corner and mode |  |
| B0: setup at SS | not negative | +86.9 ps | +16.6 ps |  |  |
| B0: hold at FF, 10 ps uncertainty | not negative | +4.6 ps | +8.1 ps |  |  |
| B0: data transition | at most 80 ps | 76.4 ps | 79.9 ps |  |  |
| B0: cells touched | at most 4% of instances | 826 cells (3.20%) | 24 cells (0.14%) |  |  |
| B0: hold buffers | under 8% of cell area | 7.27% | 5.45% |  |  |
| B0: equivalence with the RTL | proved | proved (`make equiv-b0`) and sign-off's `equiv` | sign-off's `equiv` (the own proof refuses a level with blocks) |  |  |
| flat timing of the whole hierarchy, B0 | not negative | both levels flat: setup +28.7 ps at SS, hold +4.6 ps at FF and +20.2 ps at SS with 10 ps uncertainty, every corner and mode | |  |  |

## Open

- `make release-match`, which compares A0 and B0 with release 1.0, no
  longer applies, since A0 and B0 are new layouts, and `make signoff` no
  longer runs it.
- Sign-off's `rtl` check of the partitions proves 6,077 (A0) and 6,075 (C0)
  of the 6,500 registers' next states equal to the RTL. The others, in
  `u_gearbox.ahead_data[4]`, rest on its 64 random runs of 20,000 cycles.
  The project's own proof (`make equiv LEVEL=mdp_subch`, placed netlist)
  and `make equiv-b0` and `make equiv-c0` (routed netlists) are complete.
- On flat timing of the A0 layout of `344dc82` the top's registers arrive
  20.8 ps after the mean of the partitions' registers at SS and 6.5 ps
  before it at FF, because the tree stage's estimate reads the top's trees
  early against the trunk at SS. A balance that counts that offset was
  tried on an earlier layout and not taken into the A0 flow
  (`runs/flat_timing.rst`, section Top clock tree balance). The A0 top's
  hold buffers rose from 3.18% to 5.37% of its cell area with the new
  clock ports, 975 of them on paths from its ports to partition pins.
- At a core reset the ports that come straight from the partitions
  (`ctl_rd_last`, DFI write data and chip selects) can show cut traffic for
  up to four cycles while the top already holds the enables and valids. The
  RTL keeps this; the interface states it and the bench checks it at
  the top's ports (DR-28 in `doc/design_review.rst`).
- Mutants: survivor 30 of the partition's default draw (a reset value bit
  of `line_slot`) has no test. It changes only the partition's
  `sts_line_slot` while `sts_line_valid` is low, which no port of the top
  shows, and sign-off refuses a bench that reaches inside the design. Two
  survivors of that draw (94 and 106) and two of the top's draws (103, and
  22 of the second draw) are argued equivalent in `doc/verification.rst`,
  not killed. The message of commit `e0ea36b` describes the kill of the
  top's survivor wrongly; the verification notes give the right mechanism.
- The bench writes `COUNTER_CLEAR` only with traffic stopped, so the cycle
  in which a clear acts against a nearby event (interface, section
  Registers) is stated from the RTL and checked by no test, and neither is
  the slave's write spacing (interface, Top-level ports). The bench's model
  counts a walk in `REPLAYS_C` where it starts it, not in the event cycle
  that the interface gives. The bench is a file that the specification
  fixes (sign-off's lock item), so these stay open (`doc/verification.rst`,
  Counter clears).
- The top's hand-off views carry no arc for its 14 tied-low outputs; the
  chip must treat them as constant (`doc/integration.rst`).
- The top's IR figure rests on feed points every 10.8 um on its M7 straps,
  which chip integration must give (`doc/integration.rst`).
- The A0 and B0 partitions' static IR drop on VDD is 0.68%, 0.12 points
  under the 0.8% limit, highest at the buffer that drives the hold-buffer
  macros' clock pins.
- The B0 top's equivalence rests on sign-off's `equiv` check alone.
- B0: its ECO repairs the partition's controller and DFI inputs for inputs
  10 ps earlier and the top's own inputs for inputs 32 ps earlier than
  sign-off reads them, so that flat timing passes (`runs/write_crc.rst`,
  section B0 flat hold). Each figure rests on one flat run of the layouts
  of `08d6506`, and one value serves both corners. On the layouts of
  `344dc82` flat hold of B0 reads +4.6 ps at FF and +20.2 ps at SS, and the
  B0 top's setup +16.6 ps.
- C0: the partition's sign-off hold margin is +1.6 ps. The ECO's 3 ps hold
  margin rests on four readings (sign-off 1.8, 2.1, 1.2 and 2.2 ps below
  the ECO on partition runs 16 and 17 and the runs of `08d6506` and
  `344dc82`).
- C0: the top's tree is balanced on the placement estimate plus a gap to
  the routed check measured on an earlier layout, and that gap moved by up
  to 19 ps at SS between the layouts of `runs/clock_slew.rst`, whose first
  five tops missed the window by 0.5 to 11.3 ps. The layout of `344dc82`
  lies at +23.4 ps at SS and -4.7 ps at FF, inside the window of -10 to +30
  and -7.1 to +10 ps, and a change to the top can move it out, which
  `make tree-window` then fails.
- C0: the input budgets were read on the release 1.0 layouts. On C0 the
  window check stands in for the top's part of them, and flat hold is the
  judge.
- C0: the partition still carries 931 input-class hold cells, on `ctl_*` and
  `dfi_*` ends whose registers are clocked after the reference register of
  the budgets.
- C0: the whole block has 113,253 placed cells, 4.9% over the
  specification's estimate of about 108,000 (section C0).
- C0: the top's layout counts its core-clock port budgets from the whole
  block's mean with 25 ps, the offset measured on top run 14 (C0-R5). On
  the layout of `344dc82` the top's registers lie 26.6 ps after the whole
  block's mean at SS, so flat hold at SS carries the rest (+24.0 ps), and
  1.4 ps before it at FF. The one value serves both corners, so at FF it
  pads about 26 ps more than the flat run asks (12 input-class hold cells
  at the top). The inputs `ctl_rp_ack_0` and `ctl_rp_ack_1` reach both a
  top register and partition pins, so their -25 ps also applies in front
  of the partitions; the top has no hold cell there.
- C0: the ECO stage's transition threshold of 77 ps rests on one
  correlation run (`make slew-correlation` on top run 16: sign-off up to
  2.8 ps above the flow at the top's AXI ports, up to 1.0 ps in the
  partition on pins over 60 ps).
- The merged GDS carries the time of its merge, so a level built again from
  the same inputs has an equal DEF and a different GDS, and a top's
  sign-off then needs its partition signed off again (`levels`).

## C0

Figures of the C0 layouts of commit `344dc82` from their whole sign-off
runs in its `make signoff` run, except where a row names an own check
(`runs/clock_slew.rst`). The C0 flow was decided on the runs of
`runs/c0_layout.rst`, and its top's tree window and west-end fence on those
of `runs/clock_slew.rst`.

| figure | A0 / B0 | C0 target | C0 |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | SIGNOFF PASS `mdp_subch_c0` (28 passed) and `bracken_mdp_c0` (29 passed) |
| setup at SS | +87.0 / +86.9 ps partition, +24.3 / +16.6 ps top | not negative | +57.1 ps partition, +42.2 ps top |
| hold at FF | +8.4 ps (5 ps) / +4.6 ps (10 ps) partition, +10.8 ps / +8.1 ps top | not negative, 10 ps uncertainty | +1.6 ps partition, +4.9 ps top |
| data transition | 120 ps / 80 ps | at most 80 ps | met at both levels in every mode and corner (worst 76.0 ps in the partition, 73.6 ps at the top) |
| clock transition | 51.8 ps partition, 49.5 / 49.6 ps top, at SS | at most 60 ps | 51.9 ps partition, 51.3 ps top, at SS (`make clock-slew`) |
| hold buffers, whole block | 15,462 (A0), 17,279 (B0) | at most 8,400 | 4,914 (4 x 1,158 + 282) |
| hold buffers, partition by class | scan 2,164, input 1,159, SRAM 119, other 32 (A0) | | scan 85, input 931, SRAM 123, other 19 |
| hold buffers, top by class | scan 401, input 10, port to partition 975, SRAM 87, other 93 (A0) | | scan 21, input 12, port to partition 0, SRAM 57, other 192 |
| hold buffers, share of cell area | 6.56% / 7.27% partition, 5.37% / 5.45% top | under 8% at each level | 2.24% partition, 0.93% top (`make hold-buffer-area`) |
| placed cells, partition | 25,835 (A0) | at most 24,500 (locked goal) | 24,322 |
| placed cells, whole block | 120,493 (4 x 25,835 + 17,153) (A0) | report against about 108,000 | 113,253 (4 x 24,322 + 15,965), 4.9% over |
| workload power, partition | 33.99 mW (B0) | at most 33.8 mW (locked goal) | 33.46 mW |
| workload power, whole block | 154.36 mW (B0) | at most 153.5 mW (locked goal) | 151.59 mW |
| flat hold at FF, 10 ps | B0 +4.6 ps | not negative | +4.8 ps in func and shift (`make flat-timing` on the sign-off runs) |
| flat timing, both corners and modes | A0 and B0 pass | pass | passes: setup +40.4 ps and hold +24.0 ps at SS, setup +236.2 ps and hold +4.8 ps at FF |
| static IR drop | 0.68% partition, 1.04% top | 0.8% and 1.2% | 0.59% partition, 1.03% top |
| SLVT share | 0.02% partition, 2.89% top (placed netlists) | at most 35% | 0.46% partition, 6.39% top, 1.30% over the design (`make vt-share` on the final netlists) |
| partition utilization | 45.9% | 46% | 45.9% (`make check-floorplan REVISION=c0`) |
| LEF outline and pins | | equal to A0 | equal at both levels (`make lef-match`: 1,282 and 5,023 pins) |
| top tree offset (window check) | | -10 to +30 ps SS, -7.1 to +10 ps FF | +23.4 ps SS, -4.7 ps FF (`make tree-window`) |
| equivalence with the RTL | proved | proved | sign-off's `equiv` at both levels, `make equiv-c0` for the partition |
| scan shift through every chain | passes on the routed A0 and B0 netlists | passes | passes at both levels (`make scanshift-c0`: 8 chains, 813 and 3,517 flops at most) |

The partition's minimum input delays are now `ctl_*` -20, `dfi_*` -9,
`rp_*` 28, `cfg_*` 21, `rst_n` and `scan_in*` 18 ps, the lower of the
stated items and each pin's direct reading on the release layouts
(specification, section C0 input budgets). The C0 top's layout counts its
core-clock port budgets from the whole block's mean register arrival
(`constraints/bracken_mdp_c0.sdc`, layout only), which its own timing
cannot see because the partitions are macros there (C0-R5). The C0 flow
adds an ECO stage after routing that times the routed database as sign-off
does and mends transitions over 77 ps, failing setup paths, tied outputs
and hold under 3 ps (`flow/eco_hold.tcl`). The runs that decided the flow,
with what failed, are in `runs/c0_layout.rst`; the readings of the budgets
by a reader who had no part in them are C0-R1 to C0-R4 of
`doc/design_review.rst`, and C0-R5 was found by flat timing.

## Release 1.0

Release 1.0 is commit `7daebea`. Its write CRC is bit-reversed against
DDR5 (section Status), and its figures are those of its own layouts, not of
the tables above. It contains both revisions of both levels
(A0, and B0 made from the signed-off A0 databases by `make eco-b0`), their
sign-off configurations (`signoff/mdp_subch.toml`,
`signoff/bracken_mdp.toml` and their `_b0` variants with
`signoff/b0.limits.toml`), the ECO scripts (`flow/eco_b0.tcl`,
`flow/eco_b0_slews.tcl`, `flow/eco_b0_rcx.tcl`) and the hand-off views that
`make handoff` builds (none is committed). Its figures come
from the `make signoff` run of `d146cd7`; the commits between the two
change the bench, the hand-off read, the documents and the records, and no
design, constraint or layout input. Those figures are kept in
`runs/closure.rst`.

| configuration | `signoff run --release` on `7daebea` |
|---|---|
| `mdp_subch` | SIGNOFF PASS, 29 passed |
| `bracken_mdp` | SIGNOFF PASS, 30 passed |
| `mdp_subch_b0` | SIGNOFF PASS, 30 passed |
| `bracken_mdp_b0` | SIGNOFF PASS, 31 passed |

The release runs are recorded in `runs/closure.rst` (section Release 1.0 on
7daebea). Every item under Open above stands in the release.

## Release 1.1

Release 1.1 is commit `6262d3f`, with the same bit-reversed write CRC. It
keeps A0 and B0 as released in 1.0 and
adds revision C0 of both levels (`signoff/mdp_subch_c0.toml` and
`signoff/bracken_mdp_c0.toml` with their locked limits, `flow/c0.tcl`,
`flow/eco_hold.tcl`, `constraints/mdp_subch_c0.sdc` and
`constraints/bracken_mdp_c0.sdc`). `SIGNOFF_RELEASE=1 SIGNOFF_JOBS=5 make
signoff` ran in a fresh clone of that commit with an empty build folder, on
one machine with 15 cores and 47 GB, and passed all 36 steps in
216 minutes:

| step | `make signoff` of `6262d3f` |
|---|---|
| synthesis and layout, A0 and C0, both levels | passed, 13.3 minutes from an empty folder |
| B0 ECO | passed, 33.4 minutes beside the partitions' sign-offs |
| `mdp_subch`, `--release` | SIGNOFF PASS, 29 passed (32.5 minutes) |
| `mdp_subch_b0`, `--release` | SIGNOFF PASS, 30 passed (28.1 minutes) |
| `mdp_subch_c0`, `--release` | SIGNOFF PASS, 29 passed (33.2 minutes) |
| `bracken_mdp_c0`, `--release` | SIGNOFF PASS, 30 passed (45.9 minutes, beside release-match) |
| `bracken_mdp`, `--release` | SIGNOFF PASS, 30 passed (45.4 minutes) |
| `bracken_mdp_b0`, `--release` | SIGNOFF PASS, 31 passed (47.6 minutes) |
| release-match | passed: release 1.0 built afresh in a worktree (33.4 minutes), final DEFs of A0 and B0 equal at both levels |
| own checks of A0, B0 and C0 | passed |
| flat timing of A0, B0 and C0 | passed |

The partitions were signed off side by side and the tops one at a time, as
`make signoff` runs them. The final DEFs of the C0 levels in that run equal
those of the build whose sign-off figures are recorded. The commits after
`6262d3f` change only the documents and records. Every item under Open
above stands in the release. The run is recorded in `runs/c0_layout.rst`
(section make signoff of 6262d3f).

## Release 1.2

Release 1.2 is commit `8233de9`. It holds the write CRC in DDR5's order and
every level of A0, B0 and C0 laid out from the files of `08d6506`, with the
recorded figures of their sign-off runs (the tables above). `signoff run
--release` gave SIGNOFF PASS for all six configurations on the databases of
the build of `runs/write_crc.rst`:

| configuration | `signoff run --release` |
|---|---|
| `mdp_subch` | SIGNOFF PASS, 29 passed |
| `mdp_subch_b0` | SIGNOFF PASS, 30 passed |
| `mdp_subch_c0` | SIGNOFF PASS, 29 passed |
| `bracken_mdp` | SIGNOFF PASS, 30 passed |
| `bracken_mdp_b0` | SIGNOFF PASS, 31 passed |
| `bracken_mdp_c0` | SIGNOFF PASS, 30 passed |

The release runs were made one by one in that build folder, not by `make
signoff` from an empty folder. The runs of the A0 and C0 partitions and of
the C0 top were made before the records of the A0 top and of B0 were
committed, and nothing that they read changed after them. The commits after
`8233de9` change only the documents and records. Every item under Open
above stands in the release.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants at the top and the bench and
coverage at the partition (`signoff run --only ...`), the model's unit
tests, placement of both levels, the floorplan and constraint checks (and
their failing cases), the equivalence check of the partition's placed
netlist, and `signoff run --early` on both levels. It passed all 16 steps
in 10 minutes in a fresh clone of `c186c06` with an empty HOME, beside
the specification's fixed files, so sign-off's lock item was judged and
passed. Other targets:

| target | does |
|---|---|
| `make signoff` | builds both levels of A0, B0 and C0 to GDS (each stage again where its inputs changed), runs the six whole sign-offs (the three partitions side by side, then the tops one at a time), the project's own checks, flat timing of each revision and the clock transitions, and ends with a count (SIGNOFF_RECORD=1 records the figures, SIGNOFF_RELEASE=1 applies the release bars; SIGNOFF_JOBS sets each run's cores) |
| `make handoff` | builds both levels at A0, B0 and C0 and collects GDS, DEF, LEF, netlist, Liberty and SPEF at three corners, and the SDC of each mode, in `build/handoff/` (`doc/integration.rst`) |
| `make bench` | builds the testbench and runs its twelve runs |
| `make model` | runs the two Murphi models of the write retry and their negative runs (outside CI, needs `rumur`, about a minute) |
| `make model-test` | unit tests of the Python reference model |
| `make place LEVEL=mdp_subch` | synthesis, floorplan, power grid, scan, placement of the partition |
| `make final LEVEL=...` | the same on to the routed database and GDS (the top needs `make views LEVEL=mdp_subch` first) |
| `make eco-b0 LEVEL=bracken_mdp` | the B0 ECO of the partition, its B0 views, and the B0 ECO of the top |
| `make final LEVEL=bracken_mdp` | A0 top: routing is followed by the ECO stage of `flow/eco_hold.tcl` with `flow/bracken_mdp_eco.tcl`, then the final stage |
| `make final views LEVEL=... REVISION=c0` | the C0 layout of a level in `build/LEVEL_c0`, with its hold, transition and setup ECO after routing |
| `make equiv-c0 LEVEL=mdp_subch`, `make scanshift-c0 LEVEL=...` | equivalence of the routed C0 partition with the RTL, and the scan shift through every C0 chain |
| `make input-budget` | the items and the direct reading of the partition's minimum input delays on a top and partition (C0 input budgets) |
| `make tree-window`, `make lef-match`, `make release-match` | the C0 top's tree offset against its window, the C0 LEF abstracts against A0's, and the A0 and B0 DEFs against a build of release 1.0 (which the present A0 and B0 no longer match) |
| `make clock-slew` | every clock pin of the six sign-off configurations, in each mode at SS, TT and FF on the parasitics of their last whole sign-off runs, against the constraints' 60 ps limit on clock paths (`make clock-slew-fails` shows it failing) |
| `make slew-correlation` | data transitions of the C0 layouts on the flow's extraction against sign-off's slow-corner parasitics, pin by pin |
| `make check-floorplan LEVEL=...` | the floorplan and scan targets on the placed level |
| `make equiv LEVEL=mdp_subch` | equivalence of the placed netlist with the RTL |
| `make xcheck`, `make scanshift LEVEL=...`, `make scanshift-b0 LEVEL=...` | the four-state simulation after reset, and the scan shift through every chain of the routed A0 and B0 netlists |
| `make vt-share`, `make hold-buffer-area`, `make b0-figures` | the SLVT share, the hold-buffer share and the B0 figures |
| `make view-arcs` | every timing view of the partition has only arcs from or checked against its clock |
| `make flat-timing` | both levels timed flat at both corners and in both modes, with the clock arrival of each level |
| `make handoff-read` | reads the views that `make handoff` collected as a chip-level flow would: outlines, port sets, corner order, SDCs that need nothing of the sign-off installation, and chip sessions of func mode at each corner and of shift mode at SS |

Each own check has a `-fails` target that shows it failing on a bad input.
`build/` should be a link to a folder outside the checkout (for example
under `/var/cache`); CI makes one if it is missing.

## Tools needed

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools and their versions
  are listed in `tools/README.rst`. OpenROAD draws the pictures, times
  the B0 transitions as sign-off does and resolves the reference registers
  of the hand-off SDCs with sign-off's SDC script, KLayout merges GDS, Verilator runs the
  bench, Python 3 runs the model and rumur the Murphi models.
