# Bracken-MDP

Bracken-MDP is the data path between a server memory controller and the DFI
5.0 PHY of two DDR5 RDIMM channels: write gearbox, per-device write CRC-8,
RS(10,8) symbol ECC over GF(2^8), and write retry from a hold buffer when a
DIMM raises ALERT_n. It is built in ASAP7 at 1.05 GHz (DDR5-8400 at DFI 1:4)
as four copies of one hardened subchannel partition (`mdp_subch`) under a
top (`bracken_mdp`) with the replay sequencers, their write-order logs and
the AXI4-Lite registers, about 120,700 placed cells at A0 and 114,800 at
C0, and 10 SRAMs in all.

![Routed top level: four partitions with their hold-buffer macros on the west side, and the strip along the south edge](doc/layout.png)

The picture is the routed A0 top of commit `08d6506` (`make doc-image`).

![Routed C0 top level: the same outline, partitions and strip, with the partitions' cells drawn through](doc/layout_c0.png)

The second picture is the routed C0 top of the same commit
(`make doc-image-c0`).
The specification is in `doc/` (`spec.rst`, `interface.rst`,
`design_review.rst`, `replay_model.rst`, `integration.rst`,
`verification.rst`).

**Status.** The write CRC follows DDR5's bit order (D[4 * beat + lane],
D[63] first; interface, section Write CRC) from commit `01add7e`. Before it,
the RTL frozen at `2af8b15` formed the CRC bit-reversed, so releases 1.0
and 1.1 below carry that fault. The mend changes only the CRC unit's linear
map. Every level of A0, B0 and C0 was laid out again from the files of
commit `08d6506` and gives SIGNOFF PASS in its whole sign-off run:
`mdp_subch`, `bracken_mdp`, `mdp_subch_b0`, `bracken_mdp_b0`,
`mdp_subch_c0` and `bracken_mdp_c0`. Flat timing of the whole hierarchy
passes at A0, B0 and C0, and every own check passes (`runs/write_crc.rst`).
These steps were run one by one through their make targets in one build
folder; `make signoff` was not run as a whole on that commit. A fresh clone
of `346c70b` with an empty build folder rebuilt all six layouts in
21 minutes, and their final DEFs and netlists equal those that were
signed off, byte for byte. On the same
build, `make handoff` collected the views of every level and revision with
SDCs that stand alone (each reference register within 0.6 ps of its
level's mean arrival at every corner), and `make handoff-read` and
`make handoff-read-fails` passed. **Release 1.2 is declared at commit
`8233de9`**: `signoff run --release` gave SIGNOFF PASS for all six
configurations on those databases (section Release 1.2).

**C0.** Revision C0 is a full-layer stepping that keeps the RTL, macros,
outlines and pins of A0, takes the aging guard into its base flow, and
recovers hold cells: scan chains stitched again by clock leaf after the
tree, hold repaired with the kit's delay cells at measured margins, the
partition's minimum input delays built from measured items, and an ECO
stage on the routed database (`doc/spec.rst`, sections C0 input budgets and
C0 revision; `runs/c0_layout.rst`).

## Targets and results

Figures come from the whole sign-off runs of the layouts of commit
`08d6506` (slow corner SS 0.63 V 100 C and fast corner FF, 5% derates, 10%
on the SRAMs, extracted parasitics, propagated clocks) and from the
project's own checks of the same databases (`runs/write_crc.rst`). The
SRAMs have only a typical view and an abstract, so every figure on an SRAM
path is an estimate. C0 and B0 hold 10 ps of hold uncertainty and 80 ps of
data transition throughout, A0 5 ps and 120 ps.

| target | specification | partition `mdp_subch` | top `bracken_mdp` | C0 partition | C0 top |
|---|---|---|---|---|---|
| read throughput per channel | at least 67.2 GB/s | 67.20 GB/s (bench `workload`) | 67.20 GB/s | 67.20 GB/s | 67.20 GB/s |
| write throughput per channel | at least 59.7 GB/s | 59.73 GB/s | 59.73 GB/s | 59.73 GB/s | 59.73 GB/s |
| write latency, line's first beat to DFI write data | at most 6 cycles | 6 cycles (bench `workload`) | 6 cycles | 6 cycles | 6 cycles |
| read latency, DFI read data to controller read data | at most 7 cycles without rank skew | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| setup at SS, 0.952 ns | not negative | +93.2 ps | +40.8 ps | +72.5 ps | +27.5 ps |
| hold at FF | not negative | +8.5 ps | +12.8 ps | +2.6 ps | +5.5 ps |
| data transition | at most 120 ps (A0), 80 ps (C0) | 90.7 ps at SS | 102.0 ps at SS | 76.0 ps at SS | 76.3 ps at SS in shift |
| clock transition | at most 60 ps | 34.2 ps at TT | 38.8 ps at TT | 38.2 ps at TT | 45.4 ps at TT |
| static IR drop | 0.8% partition, 1.2% top | 0.77% (VDD), 0.57% (VSS) | 1.04% (VSS), 0.90% (VDD), feed points every 10.8 um | 0.59% (VSS), 0.57% (VDD) | 1.03% (VSS), 0.91% (VDD) |
| DRC and router markers | none beyond a stock block | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| size | partition about 24,000, top about 12,000 own cells | 16,773 synthesized (ALIGN_DEPTH 6), 25,914 placed (routed database) | 7,223 synthesized, 16,997 placed | 16,773 synthesized, 24,315 placed | 7,223 synthesized, 17,513 placed |
| outline (goal) | at most 11,400 um2 and 62,000 um2 | 11,337 um2, 86.4 x 131.22 um | 61,452 um2, 387.072 x 158.760 um (2.44 : 1) | as A0 (`make lef-match`) | as A0 (`make lef-match`) |
| partition utilization | 46% (cells over core less macros and halos) | 45.9% | | 45.9% |  |
| channels between partitions | at most 12 um | | 10.368 um |  | 10.368 um |
| routing layers | partition M1-M6, top M1-M7 | M1-M6 in the flow's settings (`make check-floorplan`) | M1-M7 | as A0 | as A0 |
| SLVT share | at most 35% of cells | 0.03% (final netlist) | 6.57% (final netlist), 0.95% over the design | 0.44% (final netlist) | 7.73% (final netlist), 1.56% over the design |
| coverage | 90% of lines and branches | 100% and 100% | 99.85% and 98.49% | 100% and 100% | 99.85% and 98.49% |
| mutants, default draw | 85% of 30, 70% of 20 in control | 96.7% and 90% | 100% and 95% | 96.7% and 90% | 100% and 95% |
| power, workload run | | 33.80 mW | 153.52 mW (partitions included) | 33.47 mW | 152.33 mW (partitions included) |
| flat timing of the whole hierarchy | not negative | A0, both levels flat: setup +25.8 ps at SS, hold +3.1 ps at FF and +2.8 ps at SS, every corner and mode (`make flat-timing`) | | C0 flat: setup +16.4 ps at SS, hold +5.3 ps at FF and +25.3 ps at SS, every corner and mode |  |
| B0: setup at SS | not negative | +91.8 ps | +41.9 ps |  |  |
| B0: hold at FF, 10 ps uncertainty | not negative | +4.5 ps | +8.2 ps |  |  |
| B0: data transition | at most 80 ps | 76.0 ps | 77.9 ps |  |  |
| B0: cells touched | at most 4% of instances | 791 cells (3.05%) | 54 cells (0.32%) |  |  |
| B0: hold buffers | under 8% of cell area | 7.36% | 3.24% |  |  |
| B0: equivalence with the RTL | proved | proved (`make equiv-b0`) and sign-off's `equiv` | sign-off's `equiv` (the own proof refuses a level with blocks) |  |  |
| flat timing of the whole hierarchy, B0 | not negative | both levels flat: setup +25.8 ps at SS, hold +2.5 ps at FF and +19.7 ps at SS with 10 ps uncertainty, every corner and mode | |  |  |

## Open

- `make signoff` was not run as a whole on commit `08d6506`: its steps
  were run one by one on one build folder (`runs/write_crc.rst`), and
  release 1.2 rests on release runs of those databases. A rebuild in a
  fresh clone gave equal DEFs and netlists, and its GDS files, which carry
  their merge time, were not signed off. Releases 1.0 and
  1.1 below form the write CRC bit-reversed against DDR5, so a DRAM with
  write CRC on would flag almost every write of theirs.
- `make release-match`, which compares A0 and B0 with release 1.0, no
  longer applies, since A0 and B0 are new layouts, and `make signoff` no
  longer runs it.
- Sign-off's `rtl` check of the partitions proves 6,086 of the 6,500
  registers' next states equal to the RTL. The other 414, in
  `u_gearbox.ahead_data[4]`, rest on its 64 random runs of 20,000 cycles.
  The project's own proof (`make equiv LEVEL=mdp_subch`, placed netlist)
  and `make equiv-b0` and `make equiv-c0` (routed netlists) are complete.
- The top's clock tree was not moved. On flat timing of the A0 layout of
  `08d6506` its registers arrive 31.3 ps after the mean of the partitions'
  registers at SS and 1.4 ps after it at FF, because the tree stage's
  estimate reads the top's trees early against the trunk. Flat hold at SS is then +2.8 ps. A
  balance that counts that offset was tried on an earlier layout, and it
  gained 0.3 ps of flat hold and 5.7 ps of flat setup; it was not taken
  into the flow (`runs/flat_timing.rst`, section Top clock tree balance).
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
- The interface leaves open in which cycle a write to `COUNTER_CLEAR` takes
  effect (counters read zero from cycle W+2 after the `axi_clk` edge W that
  takes it, in the RTL), repeats a sentence about `rp_read` and
  `rp_launch` under Write retry, gives its skew example for an
  `ALIGN_DEPTH` of 4 while the RTL is built with 6, and states a stricter
  rule for the start of a returning read burst than the RTL enforces.
- The top's hand-off views carry no arc for its 14 tied-low outputs; the
  chip must treat them as constant (`doc/integration.rst`).
- The top's IR figure rests on feed points every 10.8 um on its M7 straps,
  which chip integration must give (`doc/integration.rst`).
- The A0 and B0 partitions' static IR drop on VDD is 0.77%, 0.03 points
  under the 0.8% limit.
- The B0 top's equivalence rests on sign-off's `equiv` check alone.
- B0: its ECO repairs the partition's controller and DFI inputs for inputs
  10 ps earlier and the top's own inputs for inputs 32 ps earlier than
  sign-off reads them, so that flat timing passes (`runs/write_crc.rst`,
  section B0 flat hold). Each figure rests on one flat run of this layout,
  and one value serves both corners: the partition's ECO added 424 hold
  buffers for a miss at FF in `u_subch1` alone, and the top's pads its
  inputs at FF, where the offset it stands for is about 1 ps.
- C0: the partition's sign-off hold margin is +2.6 ps. The ECO's 3 ps hold
  margin rests on three readings (sign-off 1.8, 2.1 and 1.2 ps below the
  ECO on partition runs 16 and 17 and the run of `08d6506`).
- C0: the top's tree is balanced on the placement estimate plus a measured
  gap to the routed check, and that gap moved by up to 11 ps between top
  runs 1 and 12. The layout of `08d6506` lies at +22.6 ps at SS and -2.7 ps
  at FF, inside the window of -10 to +30 and -7.1 to +10 ps, and a change
  to the top can move it out, which `make tree-window` then fails.
- C0: the input budgets were read on the release 1.0 layouts. On C0 the
  window check stands in for the top's part of them, and flat hold is the
  judge.
- C0: the partition still carries 927 input-class hold cells, on `ctl_*` and
  `dfi_*` ends whose registers are clocked after the reference register of
  the budgets.
- C0: the whole block has 114,773 placed cells, 6.3% over the
  specification's estimate of about 108,000 (section C0).
- C0: the top's layout counts its core-clock port budgets from the whole
  block's mean with 25 ps, the offset measured on top run 14 (C0-R5). On
  the layout of `08d6506` the top's registers lie 30.9 ps after the whole
  block's mean at SS, so flat hold at SS carries the rest (+25.3 ps), and
  4.4 ps after it at FF. The one value serves both corners, so at FF it
  pads about 21 ps more than the flat run asks (17 input-class hold cells
  at the top). The inputs `ctl_rp_ack_0` and `ctl_rp_ack_1` reach both a
  top register and partition pins, so their -25 ps also applies in front
  of the partitions; the top has no hold cell there.
- C0: the ECO stage's transition threshold of 77 ps rests on one
  correlation run (`make slew-correlation` on top run 16: sign-off up to
  2.8 ps above the flow at the top's AXI ports, up to 1.0 ps in the
  partition on pins over 60 ps).
- The merged GDS carries the time of its merge, so a level built again from
  the same inputs has an equal DEF and a different GDS, and a top's
  sign-off then needs its partition signed off again (`levels`). The C0 top
  of `08d6506` was built twice, with equal DEFs, and its record run read
  the first GDS.

## C0

Figures of the C0 layouts of commit `08d6506` from their whole sign-off
runs, except where a row names an own check (`runs/write_crc.rst`). The
C0 flow was decided on the runs of `runs/c0_layout.rst`.

| figure | A0 / B0 | C0 target | C0 |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | SIGNOFF PASS `mdp_subch_c0` (28 passed) and `bracken_mdp_c0` (29 passed) |
| setup at SS | +93.2 / +91.8 ps partition, +40.8 ps / +41.9 ps top | not negative | +72.5 ps partition, +27.5 ps top |
| hold at FF | +8.5 ps (5 ps) / +4.5 ps (10 ps) partition, +12.8 ps / +8.2 ps top | not negative, 10 ps uncertainty | +2.6 ps partition, +5.5 ps top |
| data transition | 120 ps / 80 ps | at most 80 ps | met at both levels in every mode and corner (worst 76.0 ps in the partition, 76.3 ps at the top in shift) |
| hold buffers, whole block | 15,106 (A0), 16,819 (B0) | at most 8,400 | 4,614 (4 x 1,121 + 130) |
| hold buffers, partition by class | scan 2,160, input 1,170, SRAM 188, other 28 (A0) | | scan 85, input 927, SRAM 89, other 20 |
| hold buffers, top by class | scan 348, input 12, port to partition 194, SRAM 99, other 269 (A0) | | scan 10, input 17, port to partition 0, SRAM 57, other 46 |
| hold buffers, share of cell area | 6.69% / 7.36% partition, 3.18% / 3.24% top | under 8% at each level | 2.17% partition, 0.46% top (`make hold-buffer-area`) |
| placed cells, partition | 25,914 (A0) | at most 24,500 (locked goal) | 24,315 |
| placed cells, whole block | 120,653 (4 x 25,914 + 16,997) (A0) | report against about 108,000 | 114,773 (4 x 24,315 + 17,513), 6.3% over |
| workload power, partition | 33.99 mW (B0) | at most 33.8 mW (locked goal) | 33.47 mW |
| workload power, whole block | 154.27 mW (B0) | at most 153.5 mW (locked goal) | 152.33 mW |
| flat hold at FF, 10 ps | B0 +2.5 ps | not negative | +5.3 ps in func and shift (`make flat-timing` on the sign-off runs) |
| flat timing, both corners and modes | A0 and B0 pass | pass | passes: setup +16.4 ps and hold +25.3 ps at SS, setup +239.3 ps and hold +5.3 ps at FF |
| static IR drop | 0.77% partition, 1.04% top | 0.8% and 1.2% | 0.59% partition, 1.03% top |
| SLVT share | 0.03% partition, 6.57% top (final netlists) | at most 35% | 0.44% partition, 7.73% top, 1.56% over the design (`make vt-share` on the final netlists) |
| partition utilization | 45.9% | 46% | 45.9% (`make check-floorplan REVISION=c0`) |
| LEF outline and pins | | equal to A0 | equal at both levels (`make lef-match`: 1,282 and 5,023 pins) |
| top tree offset (window check) | | -10 to +30 ps SS, -7.1 to +10 ps FF | +22.6 ps SS, -2.7 ps FF (`make tree-window`) |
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
DDR5 (section Open), and its figures are those of its own layouts, not of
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
in 9 minutes in a fresh clone of `0b5306c` and in 11 minutes in a fresh
clone of `8990304`, each with an empty HOME and beside a sign-off run. Other targets:

| target | does |
|---|---|
| `make signoff` | builds both levels of A0, B0 and C0 to GDS (each stage again where its inputs changed), runs the six whole sign-offs (the three partitions side by side, then the tops one at a time), the project's own checks and flat timing of each revision, and ends with a count (SIGNOFF_RECORD=1 records the figures, SIGNOFF_RELEASE=1 applies the release bars; SIGNOFF_JOBS sets each run's cores) |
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
