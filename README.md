# Bracken-MDP

Bracken-MDP is the data path between a server memory controller and the DFI
5.0 PHY of two DDR5 RDIMM channels: write gearbox, per-device write CRC-8,
RS(10,8) symbol ECC over GF(2^8), and write retry from a hold buffer when a
DIMM raises ALERT_n. It is built in ASAP7 at 1.05 GHz (DDR5-8400 at DFI 1:4)
as four copies of one hardened subchannel partition (`mdp_subch`) under a
top (`bracken_mdp`) with the replay sequencers, their write-order logs and
the AXI4-Lite registers, about 118,000 placed cells and 10 SRAMs in all.

![Routed top level: four partitions with their hold-buffer macros on the west side, and the strip along the south edge](doc/layout.png)

The picture is the routed A0 top (`make doc-image`). The specification is
in `doc/` (`spec.rst`, `interface.rst`, `design_review.rst`,
`replay_model.rst`, `integration.rst`, `verification.rst`).

**Status.** RTL freeze is declared at commit `7f7a86d`; later RTL changes
need a reason from a report, a review or a failing test. A0 and B0 each give SIGNOFF
PASS in a whole `signoff` run at both levels. A0 was signed off by one
`make signoff` run on commit `e812876`, which rebuilt both levels from the
committed files and passed the project's own checks, flat timing of the
whole hierarchy included. In the same run the B0 sign-off runs failed only
because their figures had never been recorded; they were run again with
`--record` on the same databases (commit `d33fa6f`) and passed. **B0 is not
signed off as a design:** flat timing of the B0 hierarchy misses at the slow
corner by 7.6 ps of setup and 1.2 ps of hold, and stands in
`signoff/pending`.

## Targets and results

Figures come from those runs (slow corner SS 0.63 V 100 C and fast corner
FF, 5% derates, 10% on the SRAMs, extracted parasitics, propagated clocks)
and from the project's own checks of the same databases. The SRAMs have only a typical view and an abstract, so every
figure on an SRAM path is an estimate.

| target | specification | partition `mdp_subch` | top `bracken_mdp` |
|---|---|---|---|
| read throughput per channel | at least 67.2 GB/s | 67.20 GB/s (bench `workload`) | 67.20 GB/s |
| write throughput per channel | at least 59.7 GB/s | 59.73 GB/s | 59.73 GB/s |
| setup at SS, 0.952 ns (A0) | not negative | +51.9 ps | +37.9 ps |
| hold at FF, 5 ps uncertainty (A0) | not negative | +6.0 ps | +3.4 ps |
| data transition (A0) | at most 120 ps | met | met |
| clock transition | at most 60 ps | 38.4 ps at TT | 38.2 ps at TT |
| static IR drop | 0.8% partition, 1.2% top | 0.58% | 1.02% (feed points every 10.8 um) |
| DRC and router markers | none beyond a stock block | 0 and 0 | 0 and 0 |
| size | partition about 24,000, top about 12,000 own cells | 16,698 synthesized (ALIGN_DEPTH 6), 25,384 placed | 7,310 synthesized, 16,722 placed |
| partition utilization | 46% (cells over core less macros and halos) | 45.8% | |
| channels between partitions | at most 12 um | | 10.368 um |
| outline | about 2.4 : 1 | 86.4 x 130.68 um | 387.072 x 158.220 um (2.45 : 1) |
| routing layers | partition M1-M6, top M1-M7 | M2 to M6 used | M2 to M7 used |
| SLVT share | at most 35% of cells | 0.70% (placement) | 3.41% (placement), 1.09% over the design |
| coverage | 90% of lines and branches | 100% and 100% | 99.85% and 98.13% |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 80% | 96.7% and 95% |
| flat timing of the whole hierarchy, A0 | not negative | both levels flat: setup +18.0 ps at SS, hold +3.4 ps at FF, every corner and mode (`make flat-timing`) | |
| B0: setup at SS | not negative | +51.9 ps | +39.4 ps |
| B0: hold at FF, 10 ps uncertainty | not negative | +4.3 ps | +4.7 ps |
| B0: data transition | at most 80 ps | met | met |
| B0: cells touched | at most 4% of instances | 387 cells (1.52%) | 73 cells (0.44%) |
| B0: hold buffers | under 8% of cell area | 6.17% | 4.63% |
| B0: equivalence with the RTL | proved | proved (`make equiv-b0`) and sign-off's `equiv` | sign-off's `equiv` (the own proof refuses a level with blocks) |
| flat timing of the whole hierarchy, B0 | not negative | **-7.6 ps** setup (`rp_hold` to `ctl_wr_ready_0`) and **-1.2 ps** hold at SS, fast corner met | |

## Open

- B0 flat timing: -7.6 ps of setup on `rp_hold` to `ctl_wr_ready_0` and
  -1.2 ps of hold at the top's reset stage `subch_stage1[0]`, both at the
  slow corner. The B0 ECO repairs each level against its own constraints and
  does not see these paths (`runs/b0_eco.rst`).
- The default mutant draw leaves one mutant that no run explains (the reset
  of `u_subch1`'s alignment FIFO stuck at 0), and the second draw has not
  been run on the frozen RTL (`doc/verification.rst`).
- The top's IR figure rests on feed points every 10.8 um on its M7 straps,
  which chip integration must give (`doc/integration.rst`).
- The locked planned cell counts are twice the specification's estimates at
  both levels. They are kept as locked and listed in `signoff/pending`.
- The top's registers arrive about 28 ps after the partitions' at the slow
  corner (flat run, `runs/flat_timing.rst`), and flat hold has 3.4 ps of
  room at A0.
- The B0 top has no timing view of its own, and its equivalence rests on
  sign-off's `equiv` check alone.
- `make b0-count`, the estimate made before B0, reads far fewer cells than
  the ECO touches, because it times func mode only (`runs/b0_eco.rst`).
- The replay models do not hold the controller to the rule that it issues no
  write command until the cycle after a walk's request falls. The bench
  tests the earliest command that the rule allows (`doc/interface.rst`,
  Write retry).

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the bench, coverage and mutants at the top and the bench and
coverage at the partition (`signoff run --only ...`), the model's unit
tests, placement of both levels, the floorplan and constraint checks (and
their failing cases), the equivalence check of the partition's placed
netlist, and `signoff run --early` on both levels. It took 7.0 minutes in a
fresh clone of `a1eea2f`. Other targets:

| target | does |
|---|---|
| `make signoff` | rebuilds both levels to GDS, runs a whole sign-off of each, the project's own checks, the B0 ECO, its checks and its two sign-off runs, and ends with a count (about two hours) |
| `make bench` | builds the testbench and runs its twelve runs |
| `make model` | runs the two Murphi models of the write retry and the negative run of the read rule (outside CI, needs `rumur`, about a minute) |
| `make model-test` | unit tests of the Python reference model |
| `make place LEVEL=mdp_subch` | synthesis, floorplan, power grid, scan, placement of the partition |
| `make final LEVEL=...` | the same on to the routed database and GDS (the top needs `make views LEVEL=mdp_subch` first) |
| `make eco-b0 LEVEL=bracken_mdp` | the B0 ECO of the partition, its B0 views, and the B0 ECO of the top |
| `make check-floorplan LEVEL=...` | the floorplan and scan targets on the placed level |
| `make equiv LEVEL=mdp_subch` | equivalence of the placed netlist with the RTL |
| `make xcheck`, `make scanshift LEVEL=...` | the four-state simulation after reset, and the scan shift through every chain |
| `make vt-share`, `make hold-buffer-area`, `make b0-count`, `make b0-figures` | the SLVT share, the hold-buffer share, the cells B0 would touch, and the B0 figures |
| `make flat-timing` | both levels timed flat at both corners and in both modes, with the clock arrival of each level |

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
