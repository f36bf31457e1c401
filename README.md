# Bracken-MDP

Bracken-MDP is the data path between a server memory controller and the DFI
5.0 PHY of two DDR5 RDIMM channels: write gearbox, per-device write CRC-8,
RS(10,8) symbol ECC over GF(2^8), and write retry from a hold buffer when a
DIMM raises ALERT_n. It is built in ASAP7 at 1.05 GHz (DDR5-8400 at DFI 1:4)
as four copies of one hardened subchannel partition (`mdp_subch`) under a
top (`bracken_mdp`) with the replay sequencers, their write-order logs and
the AXI4-Lite registers, about 121,600 placed cells at A0 and 114,800 at
C0, and 10 SRAMs in all.

![Routed top level: four partitions with their hold-buffer macros on the west side, and the strip along the south edge](doc/layout.png)

The picture is the routed A0 top of commit `e0ea36b`, whose layout the run
of `d146cd7` rebuilt byte for byte (`make doc-image`).

![Routed C0 top level: the same outline, partitions and strip, with the partitions' cells drawn through](doc/layout_c0.png)

The second picture is the routed C0 top of commit `6262d3f` (top run 17,
the layout that its sign-off and the `make signoff` run of `6262d3f` read;
`make doc-image-c0`).
The specification is in `doc/` (`spec.rst`, `interface.rst`,
`design_review.rst`, `replay_model.rst`, `integration.rst`,
`verification.rst`).

**Status.** RTL freeze is declared at commit `2af8b15`, moved from
`7f7a86d` because flat timing showed that the replay hold reached
`ctl_wr_ready` through the partition in the same cycle; the hold is now
formed and registered in the partition. One `make signoff` run on commit
`d146cd7`, from a fresh clone with an empty build folder, rebuilt both
levels and the B0 ECO from the committed files and passed all 20 of its
steps: SIGNOFF PASS in the whole runs of `mdp_subch`, `bracken_mdp`,
`mdp_subch_b0` and `bracken_mdp_b0`, every own check, and flat timing of
the whole hierarchy at A0 and at B0 (`runs/closure.rst`, section Clean run
on d146cd7). Its layouts are byte for byte those of the earlier run of
`e0ea36b`. **Release 1.0 is declared at commit `7daebea`**: `signoff run
--release` gave SIGNOFF PASS for all four configurations there, on the
databases of that run.

**C0.** Revision C0 is a full-layer stepping that keeps the frozen RTL,
macros, outlines and pins, takes the aging guard into its base flow, and
recovers hold cells: scan chains stitched again by clock leaf after the
tree, hold repaired with the kit's delay cells at measured margins, the
partition's minimum input delays built from measured items, and an ECO
stage on the routed database (`doc/spec.rst`, sections C0 input budgets and
C0 revision; `runs/c0_layout.rst`). Its layouts of commit `6262d3f`
(partition run 17, top run 17) give SIGNOFF PASS in whole runs of
`mdp_subch_c0` and `bracken_mdp_c0`, and flat timing of the C0 hierarchy
passes at both corners in both modes. **Release 1.1 is declared at commit
`6262d3f`**: one `make signoff` run of it from an empty build folder, with
the release bars, passed all 36 steps in 216 minutes (section
Release 1.1).

## Targets and results

Figures come from that run on `d146cd7` (slow corner SS 0.63 V 100 C and
fast corner FF, 5% derates, 10% on the SRAMs, extracted parasitics,
propagated clocks) and from the project's own checks of the same
databases, except the mutant rows, which come from `signoff run --only
mutants` with the bench of `7daebea` on the same RTL. The SRAMs have only a
typical view and an abstract, so every figure on an SRAM path is an
estimate. The two C0 columns come from the sign-off runs of the `make signoff`
run of `6262d3f` (release bars) and the own checks named in the C0 section;
C0 holds 10 ps of hold uncertainty and 80 ps of data transition throughout.

| target | specification | partition `mdp_subch` | top `bracken_mdp` | C0 partition (`6262d3f`) | C0 top (`6262d3f`) |
|---|---|---|---|---|---|
| read throughput per channel | at least 67.2 GB/s | 67.20 GB/s (bench `workload`) | 67.20 GB/s | 67.20 GB/s | 67.20 GB/s |
| write throughput per channel | at least 59.7 GB/s | 59.73 GB/s | 59.73 GB/s | 59.73 GB/s | 59.73 GB/s |
| write latency, line's first beat to DFI write data | at most 6 cycles | 6 cycles (bench `workload`) | 6 cycles | 6 cycles | 6 cycles |
| read latency, DFI read data to controller read data | at most 7 cycles without rank skew | 7 cycles | 7 cycles | 7 cycles | 7 cycles |
| setup at SS, 0.952 ns (A0) | not negative | +58.5 ps | +29.8 ps | +76.5 ps | +30.6 ps |
| hold at FF, 5 ps uncertainty (A0) | not negative | +8.3 ps | +8.0 ps | +1.2 ps with 10 ps | +4.9 ps with 10 ps |
| data transition (A0) | at most 120 ps | met (90.9 ps at SS) | met (105.4 ps at SS in shift) | at most 80 ps: met (75.9 ps at SS) | at most 80 ps: met (75.6 ps at SS in shift) |
| clock transition | at most 60 ps | 36.1 ps at TT | 32.6 ps at TT | 37.9 ps at TT | 35.4 ps at TT |
| static IR drop | 0.8% partition, 1.2% top | 0.66% | 1.04% (feed points every 10.8 um) | 0.66% | 1.02% |
| DRC and router markers | none beyond a stock block | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| size | partition about 24,000, top about 12,000 own cells | 16,715 synthesized (ALIGN_DEPTH 6), 26,300 placed (routed database) | 7,229 synthesized, 16,443 placed | 16,715 synthesized, 24,405 placed | 7,229 synthesized, 17,151 placed |
| outline (goal) | at most 11,400 um2 and 62,000 um2 | 11,291 um2, 86.4 x 130.68 um | 61,243 um2, 387.072 x 158.220 um (2.45 : 1) | as A0 (`make lef-match`) | as A0 (`make lef-match`) |
| partition utilization | 46% (cells over core less macros and halos) | 45.8% | | 45.8% (placement) |  |
| channels between partitions | at most 12 um | | 10.368 um |  | 10.368 um |
| routing layers | partition M1-M6, top M1-M7 | M2 to M6 used | M2 to M7 used | M2 to M6 used | M2 to M7 used |
| SLVT share | at most 35% of cells | 0.14% (placement) | 2.80% (placement), 0.52% over the design | 0.63% (final netlist) | 8.02% (final netlist), 1.73% over the design |
| coverage | 90% of lines and branches | 100% and 100% | 99.85% and 98.49% | 100% and 100% | 99.85% and 98.49% |
| mutants, default draw | 85% of 30, 70% of 20 in control | 96.7% and 90% | 100% and 95% | 96.7% and 90% | 100% and 95% |
| power, workload run | | 33.8 mW | 153.4 mW (partitions included) | 33.1 mW | 150.6 mW (partitions included) |
| flat timing of the whole hierarchy, A0 | not negative | both levels flat: setup +18.4 ps at SS, hold +8.0 ps at FF, every corner and mode (`make flat-timing`) | | C0 flat: setup +38.9 ps at SS, hold +4.9 ps at FF and +21.9 ps at SS, every corner and mode |  |
| B0: setup at SS | not negative | +58.6 ps | +30.8 ps |  |  |
| B0: hold at FF, 10 ps uncertainty | not negative | +3.2 ps | +4.3 ps |  |  |
| B0: data transition | at most 80 ps | met | met |  |  |
| B0: cells touched | at most 4% of instances | 373 cells (1.42%) | 55 cells (0.33%; 0.43% by sign-off's count) |  |  |
| B0: hold buffers | under 8% of cell area | 7.21% | 3.83% |  |  |
| B0: equivalence with the RTL | proved | proved (`make equiv-b0`) and sign-off's `equiv` | sign-off's `equiv` (the own proof refuses a level with blocks) |  |  |
| flat timing of the whole hierarchy, B0 | not negative | both levels flat: setup +19.8 ps at SS, hold +4.4 ps at FF with 10 ps uncertainty, every corner and mode | |  |  |

## Open

- The top's clock tree was not moved. Its registers arrive 24.7 ps after the
  partitions' at SS and 5.8 ps before them at FF, because the tree stage's
  estimate reads the top's trees early against the trunk. A balance that
  counts that offset left them 0.9 ps late at SS and 19.6 ps early at FF and
  gained 0.3 ps of flat hold and 5.7 ps of flat setup; it was not taken into
  the flow (`runs/flat_timing.rst`, section Top clock tree balance).
- At a core reset the ports that come straight from the partitions
  (`ctl_rd_last`, DFI write data and chip selects) can show cut traffic for
  up to four cycles while the top already holds the enables and valids. The
  frozen RTL keeps this; the interface states it and the bench checks it at
  the top's ports (DR-28 in `doc/design_review.rst`).
- Mutants: survivor 30 of the partition's default draw (a reset value bit
  of `line_slot`) has no test. It changes only the partition's
  `sts_line_slot` while `sts_line_valid` is low, which no port of the top
  shows, and sign-off refuses a bench that reaches inside the design. Two
  survivors of that draw (94 and 106) and two of the top's draws (103, and
  22 of the second draw) are argued equivalent in `doc/verification.rst`,
  not killed. The message of commit `e0ea36b` describes the kill of the
  top's survivor wrongly; the verification notes give the right mechanism.
- The top's hand-off views carry no arc for its 14 tied-low outputs; the
  chip must treat them as constant (`doc/integration.rst`).
- The top's IR figure rests on feed points every 10.8 um on its M7 straps,
  which chip integration must give (`doc/integration.rst`).
- The B0 top's equivalence rests on sign-off's `equiv` check alone.
- C0: the partition's sign-off hold margin is +1.2 ps. The ECO's 3 ps hold
  margin rests on two readings (sign-off 1.8 and 2.1 ps below the ECO on
  partition runs 16 and 17).
- C0: the top's tree is balanced on the placement estimate plus a measured
  gap to the routed check, and that gap moved by up to 11 ps between top
  runs 1 and 12. Top run 17 lands inside the window, but 0.8 ps below its
  slow edge (+29.2 ps against +30 ps), and a change to the top can move it
  out, which `make tree-window` then fails.
- C0: the input budgets are read on the release layouts. On C0 the window
  check stands in for the top's part of them, and flat hold is the judge.
- C0: the partition still carries 922 input-class hold cells, on `ctl_*` and
  `dfi_*` ends whose registers are clocked up to 26 ps after the reference
  register of the budgets.
- C0: the whole block has 114,771 placed cells, 6.3% over the
  specification's estimate of about 108,000 (section C0).
- C0: the top's layout counts its core-clock port budgets from the whole
  block's mean with 25 ps, the offset measured on top run 14 (C0-R5). Once
  the layout read them, the top's tree came out about 9 ps later, and on top
  run 17 its registers lie 33.2 ps after the whole block's mean at SS, so
  flat hold at SS carries the rest (+21.9 ps). At the window's slow edge the
  offset would be about 34 ps. The one value serves both corners, so at FF
  it pads about 21 ps more than the flat run asks (11 input-class hold
  cells at the top against 4 on run 14). The inputs `ctl_rp_ack_0` and
  `ctl_rp_ack_1` reach both a top register and partition pins, so their
  -25 ps also applies in front of the partitions; the top has no hold cell
  there.
- C0: the ECO stage's transition threshold of 77 ps rests on one
  correlation run (`make slew-correlation` on top run 16: sign-off up to
  2.8 ps above the flow at the top's AXI ports, up to 1.0 ps in the
  partition on pins over 60 ps).
- The merged GDS carries the time of its merge, so a level built again from
  the same inputs has an equal DEF and a different GDS, and a top's
  sign-off then needs its partition signed off again (`levels`).

## C0

Figures of the C0 layouts of commit `6262d3f` (partition run 17, top run
17 of `runs/c0_layout.rst`) from their whole sign-off runs, except where a
row names an own check. The `make signoff` run of that commit rebuilds and
signs off the same layouts with the release bars (section Release 1.1).

| figure | A0 / B0 (release 1.0) | C0 target | C0 |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | SIGNOFF PASS `mdp_subch_c0` (28 passed) and `bracken_mdp_c0` (29 passed) |
| setup at SS | +58.5 / +58.6 ps partition, +29.8 / +30.8 ps top | not negative | +76.5 ps partition, +30.6 ps top |
| hold at FF | +8.3 ps (5 ps) / +3.2 ps (10 ps) partition, +8.0 / +4.3 ps top | not negative, 10 ps uncertainty | +1.2 ps partition, +4.9 ps top |
| data transition | 120 ps / 80 ps | at most 80 ps | met at both levels in every mode and corner (worst 75.9 ps in the partition, 75.6 ps at the top in shift) |
| hold buffers, whole block | 16,757 (A0), 16,810 (B0) | at most 8,400 | 4,469 (4 x 1,086 + 125) |
| hold buffers, partition by class | scan 2,236, input 1,409, SRAM 198, other 84 | | scan 62, input 922, SRAM 73, other 29 |
| hold buffers, top by class | port to partition 803, scan 106, SRAM 99, other 41 | | scan 12, input 11, port to partition 0, SRAM 61, other 41 |
| hold buffers, share of cell area | 7.20% / 7.21% partition, 3.78% / 3.83% top | under 8% at each level | 2.10% partition, 0.42% top (`make hold-buffer-area`) |
| placed cells, partition | 26,300 (routed database of `d146cd7`) | at most 24,500 (locked goal) | 24,405 |
| placed cells, whole block | about 121,600 (4 x 26,300 + 16,443) | report against about 108,000 | 114,771 (4 x 24,405 + 17,151), 6.3% over: 74,089 synthesized, 4,469 hold, 36,213 port buffers, repeaters, repairs and clock tree |
| workload power, partition | 33.8 mW (B0) | at most 33.8 mW (locked goal) | 33.12 mW |
| workload power, whole block | 153.5 mW (B0) | at most 153.5 mW (locked goal) | 150.63 mW: flops +0.19, clock tree -1.63, hold cells -3.53, logic +2.13, SRAMs 0.00 mW against B0 (`scripts/power_classes.py`) |
| flat hold at FF, 10 ps | B0 +4.4 ps | not negative | +4.9 ps in func and shift (`make flat-timing` on the sign-off runs) |
| flat timing, both corners and modes | A0 and B0 pass | pass | passes: setup +38.9 ps and hold +21.9 ps at SS, setup +230.9 ps and hold +4.9 ps at FF |
| static IR drop | 0.66% partition, 1.04% top | 0.8% and 1.2% | 0.66% partition, 1.02% top |
| SLVT share | 0.14% partition, 2.80% top (placement) | at most 35% | 0.63% partition, 8.02% top, 1.73% over the design (`make vt-share` on the final netlists) |
| partition utilization | 45.8% | 46% | 45.82% (`make check-floorplan REVISION=c0`) |
| LEF outline and pins | | equal to A0 | equal at both levels (`make lef-match`: 1,282 and 5,023 pins) |
| top tree offset (window check) | +21.4 ps SS, -7.1 ps FF (A0) | -10 to +30 ps SS, -7.1 to +10 ps FF | +29.2 ps SS, +1.2 ps FF (`make tree-window`) |
| equivalence with the RTL | proved | proved | sign-off's `equiv` at both levels, `make equiv-c0` for the partition |
| scan shift through every chain | passes | passes | passes at both levels (`make scanshift-c0`: 8 chains, 813 and 3,517 flops at most) |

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

Release 1.0 is commit `7daebea`. It contains both revisions of both levels
(A0, and B0 made from the signed-off A0 databases by `make eco-b0`), their
sign-off configurations (`signoff/mdp_subch.toml`,
`signoff/bracken_mdp.toml` and their `_b0` variants with
`signoff/b0.limits.toml`), the ECO scripts (`flow/eco_b0.tcl`,
`flow/eco_b0_slews.tcl`, `flow/eco_b0_rcx.tcl`) and the hand-off views that
`make handoff` builds (none is committed). Its figures are those above,
from the `make signoff` run of `d146cd7`; the commits between the two
change the bench, the hand-off read, the documents and the records, and no
design, constraint or layout input.

| configuration | `signoff run --release` on `7daebea` |
|---|---|
| `mdp_subch` | SIGNOFF PASS, 29 passed |
| `bracken_mdp` | SIGNOFF PASS, 30 passed |
| `mdp_subch_b0` | SIGNOFF PASS, 30 passed |
| `bracken_mdp_b0` | SIGNOFF PASS, 31 passed |

The release runs are recorded in `runs/closure.rst` (section Release 1.0 on
7daebea). Every item under Open above stands in the release.

## Release 1.1

Release 1.1 is commit `6262d3f`. It keeps A0 and B0 as released in 1.0 and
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

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants at the top and the bench and
coverage at the partition (`signoff run --only ...`), the model's unit
tests, placement of both levels, the floorplan and constraint checks (and
their failing cases), the equivalence check of the partition's placed
netlist, and `signoff run --early` on both levels. It took 9.3 minutes in a
fresh clone of `7daebea`, with an empty HOME, and passed all 16 steps in a
fresh clone of `980b36e` in 13.5 minutes beside a `make signoff` run. Other targets:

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
| `make final views LEVEL=... REVISION=c0` | the C0 layout of a level in `build/LEVEL_c0`, with its hold, transition and setup ECO after routing |
| `make equiv-c0 LEVEL=mdp_subch`, `make scanshift-c0 LEVEL=...` | equivalence of the routed C0 partition with the RTL, and the scan shift through every C0 chain |
| `make input-budget` | the items and the direct reading of the partition's minimum input delays on a top and partition (C0 input budgets) |
| `make tree-window`, `make lef-match`, `make release-match` | the C0 top's tree offset against its window, the C0 LEF abstracts against A0's, and the A0 and B0 DEFs against a build of release 1.0 |
| `make slew-correlation` | data transitions of the C0 layouts on the flow's extraction against sign-off's slow-corner parasitics, pin by pin |
| `make check-floorplan LEVEL=...` | the floorplan and scan targets on the placed level |
| `make equiv LEVEL=mdp_subch` | equivalence of the placed netlist with the RTL |
| `make xcheck`, `make scanshift LEVEL=...` | the four-state simulation after reset, and the scan shift through every chain |
| `make vt-share`, `make hold-buffer-area`, `make b0-figures` | the SLVT share, the hold-buffer share and the B0 figures |
| `make view-arcs` | every timing view of the partition has only arcs from or checked against its clock |
| `make flat-timing` | both levels timed flat at both corners and in both modes, with the clock arrival of each level |
| `make handoff-read` | reads the views that `make handoff` collected as a chip-level flow would: outlines, port sets, corner order and a chip session a corner |

Each own check has a `-fails` target that shows it failing on a bad input.
`build/` should be a link to a folder outside the checkout (for example
under `/var/cache`); CI makes one if it is missing.

## Tools needed

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools and their versions
  are listed in `tools/README.rst`. OpenROAD draws the pictures and times
  the B0 transitions as sign-off does, KLayout merges GDS, Verilator runs the
  bench, Python 3 runs the model and rumur the Murphi models.
