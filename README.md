# Bracken-MDP

Bracken-MDP is the data path between a server memory controller and the DFI
5.0 PHY of two DDR5 RDIMM channels: write gearbox, per-device write CRC-8,
RS(10,8) symbol ECC over GF(2^8), and write retry from a hold buffer when a
DIMM raises ALERT_n. It is built in ASAP7 at 1.05 GHz (DDR5-8400 at DFI 1:4)
as four copies of one hardened subchannel partition (`mdp_subch`) under a
top (`bracken_mdp`) with the replay sequencers, their write-order logs and
the AXI4-Lite registers, about 121,000 placed cells and 10 SRAMs in all.

![Routed top level: four partitions with their hold-buffer macros on the west side, and the strip along the south edge](doc/layout.png)

The picture is the routed A0 top of commit `e0ea36b`, whose layout the run
of `d146cd7` rebuilt byte for byte (`make doc-image`).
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

**C0 in progress.** Revision C0 is a full-layer stepping that keeps the
frozen RTL, macros, outlines and pins, takes the aging guard into its base
flow, and recovers hold cells: scan chains stitched again by clock leaf
after the tree, hold repaired with the kit's delay cells at the smallest
measured margins, and the partition's minimum input delays built from
measured items (`doc/spec.rst`, sections C0 input budgets and C0 revision;
`runs/c0_layout.rst`). C0 is not signed off yet; see the C0 section below.

## Targets and results

Figures come from that run on `d146cd7` (slow corner SS 0.63 V 100 C and
fast corner FF, 5% derates, 10% on the SRAMs, extracted parasitics,
propagated clocks) and from the project's own checks of the same
databases, except the mutant rows, which come from `signoff run --only
mutants` with the bench of `7daebea` on the same RTL. The SRAMs have only a
typical view and an abstract, so every figure on an SRAM path is an
estimate.

| target | specification | partition `mdp_subch` | top `bracken_mdp` |
|---|---|---|---|
| read throughput per channel | at least 67.2 GB/s | 67.20 GB/s (bench `workload`) | 67.20 GB/s |
| write throughput per channel | at least 59.7 GB/s | 59.73 GB/s | 59.73 GB/s |
| write latency, line's first beat to DFI write data | at most 6 cycles | 6 cycles (bench `workload`) | 6 cycles |
| read latency, DFI read data to controller read data | at most 7 cycles without rank skew | 7 cycles | 7 cycles |
| setup at SS, 0.952 ns (A0) | not negative | +58.5 ps | +29.8 ps |
| hold at FF, 5 ps uncertainty (A0) | not negative | +8.3 ps | +8.0 ps |
| data transition (A0) | at most 120 ps | met (90.9 ps at SS) | met (105.4 ps at SS in shift) |
| clock transition | at most 60 ps | 36.1 ps at TT | 32.6 ps at TT |
| static IR drop | 0.8% partition, 1.2% top | 0.66% | 1.04% (feed points every 10.8 um) |
| DRC and router markers | none beyond a stock block | 0 and 0 | 0 and 0 |
| size | partition about 24,000, top about 12,000 own cells | 16,715 synthesized (ALIGN_DEPTH 6), 26,300 placed (routed database) | 7,229 synthesized, 16,443 placed |
| outline (goal) | at most 11,400 um2 and 62,000 um2 | 11,291 um2, 86.4 x 130.68 um | 61,243 um2, 387.072 x 158.220 um (2.45 : 1) |
| partition utilization | 46% (cells over core less macros and halos) | 45.8% | |
| channels between partitions | at most 12 um | | 10.368 um |
| routing layers | partition M1-M6, top M1-M7 | M2 to M6 used | M2 to M7 used |
| SLVT share | at most 35% of cells | 0.14% (placement) | 2.80% (placement), 0.52% over the design |
| coverage | 90% of lines and branches | 100% and 100% | 99.85% and 98.49% |
| mutants, default draw | 85% of 30, 70% of 20 in control | 96.7% and 90% | 100% and 95% |
| power, workload run | | 33.8 mW | 153.4 mW (partitions included) |
| flat timing of the whole hierarchy, A0 | not negative | both levels flat: setup +18.4 ps at SS, hold +8.0 ps at FF, every corner and mode (`make flat-timing`) | |
| B0: setup at SS | not negative | +58.6 ps | +30.8 ps |
| B0: hold at FF, 10 ps uncertainty | not negative | +3.2 ps | +4.3 ps |
| B0: data transition | at most 80 ps | met | met |
| B0: cells touched | at most 4% of instances | 373 cells (1.42%) | 55 cells (0.33%; 0.43% by sign-off's count) |
| B0: hold buffers | under 8% of cell area | 7.21% | 3.83% |
| B0: equivalence with the RTL | proved | proved (`make equiv-b0`) and sign-off's `equiv` | sign-off's `equiv` (the own proof refuses a level with blocks) |
| flat timing of the whole hierarchy, B0 | not negative | both levels flat: setup +19.8 ps at SS, hold +4.4 ps at FF with 10 ps uncertainty, every corner and mode | |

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
- The locked planned cell counts are twice the specification's estimates at
  both levels. They are kept as locked and listed in `signoff/pending`.
- The B0 top's equivalence rests on sign-off's `equiv` check alone.
- C0 (above): not signed off at either level. `make signoff`
  (`scripts/signoff.sh`) now rebuilds A0, B0 and C0 and runs the six
  sign-off runs, the partitions side by side, but this version has not been
  run yet. No C0 hand-off views and no release 1.1.

## C0 (in progress)

Figures of the C0 layouts of this session: partition run 9 and the top
built on it (`runs/c0_layout.rst`), flow figures unless marked as
sign-off's. C0 is not signed off, and no `make signoff` has run with it.

| figure | A0 / B0 (release 1.0) | C0 target | C0 so far |
|---|---|---|---|
| hold buffers, whole block | 16,757 (A0) | at most 8,400 | 5,765 (4 x 1,304 + 549) |
| hold buffers, partition by class | scan 2,236, input 1,409, SRAM 198, other 84 | | scan 76, input 1,093, SRAM 107, other 28 |
| hold buffers, share of cell area | 7.20% / 7.21% partition, 3.78% / 3.83% top | under 8% at each level | 2.59% partition, 1.67% top |
| placed cells, partition | 26,300 | at most 24,500 (locked goal) | 24,548, 48 over |
| placed cells, top | 16,443 | | 19,916 |
| workload power, partition (sign-off) | 33.8 mW | at most 33.8 mW (locked goal) | 33.4 mW |
| partition setup and hold, sign-off | +58.5 / +8.3 ps (A0) | not negative | +48.5 ps at SS, +0.1 ps at FF with 10 ps uncertainty (sign-off of run 9) |
| top setup at SS (flow) | +32.8 ps | not negative | -13.0 ps on two `dfi_wrdata_0` ports |
| top tree offset (window check) | +21.4 ps SS, -7.1 ps FF | -10 to +30 ps SS, -7.1 to +10 ps FF | +26.2 ps SS, -3.3 ps FF, passes |
| LEF outline and pins | | equal to A0 | not run (the top's C0 views are not built) |
| partition equivalence with the RTL | proved | proved | proved (`make equiv-c0`, and sign-off's `equiv`) |
| scan shift through every chain | passes | passes | partition passes (8 chains, `make scanshift-c0`) |

A0's partition and top layouts rebuilt byte for byte with the C0 changes
in the flow. The C0 partition's whole sign-off run (23.5 minutes, 4.5 GB at
most) ended `SIGNOFF FAIL mdp_subch_c0 (not signed off): 26 passed; failed:
electrical, goals, record`. The goal that fails is the placed cells
(24,548, at most 24,500), and `record` fails because the figures were not
recorded. `electrical` fails because in shift
mode the DFI output buffers drive sign-off's 10 fF at up to 82.8 ps against
the guard's 80 ps (the flow repairs for the 4 fF of functional mode), and
three `ctl_rd_cs` outputs lost their port buffers in setup repair. Both are
the next C0 work, with the top's two late DFI ports and the cell count. A
reading of the C0 budgets by a reader who had no part in them (C0-R1 to
C0-R4 in `doc/design_review.rst`) found the minimum input delays 9 to 19 ps
lower than the hierarchy needs, because the partition's own reference
includes its clock port's driving cell, so the partition pads about 380
input ends that need nothing. The budgets are to be measured again.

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

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants at the top and the bench and
coverage at the partition (`signoff run --only ...`), the model's unit
tests, placement of both levels, the floorplan and constraint checks (and
their failing cases), the equivalence check of the partition's placed
netlist, and `signoff run --early` on both levels. It took 9.3 minutes in a
fresh clone of `7daebea`, with an empty HOME. Other targets:

| target | does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs a whole sign-off of each, the project's own checks, the B0 ECO, its checks and its two sign-off runs, and ends with a count (SIGNOFF_RECORD=1 records the figures; about two hours) |
| `make handoff` | builds both levels at A0 and B0 and collects GDS, DEF, LEF, netlist, Liberty and SPEF at three corners, and the SDC of each mode, in `build/handoff/` (`doc/integration.rst`) |
| `make bench` | builds the testbench and runs its twelve runs |
| `make model` | runs the two Murphi models of the write retry and their negative runs (outside CI, needs `rumur`, about a minute) |
| `make model-test` | unit tests of the Python reference model |
| `make place LEVEL=mdp_subch` | synthesis, floorplan, power grid, scan, placement of the partition |
| `make final LEVEL=...` | the same on to the routed database and GDS (the top needs `make views LEVEL=mdp_subch` first) |
| `make eco-b0 LEVEL=bracken_mdp` | the B0 ECO of the partition, its B0 views, and the B0 ECO of the top |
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
