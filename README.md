# Bracken-MDP

Bracken-MDP is the data path between a server memory controller and the DFI
5.0 PHY of two DDR5 RDIMM channels: write gearbox, per-device write CRC-8,
RS(10,8) symbol ECC over GF(2^8), and write retry from a hold buffer when a
DIMM raises ALERT_n. It is built in ASAP7 at 1.05 GHz (DDR5-8400 at DFI 1:4)
as four copies of one hardened subchannel partition (`mdp_subch`) under a
top (`bracken_mdp`) with the replay sequencers, their write-order logs and
the AXI4-Lite registers, about 115,000 placed cells and 10 SRAMs in all.

![Routed top level: four partitions with their hold-buffer macros on the west side, and the strip along the south edge](doc/layout.png)

The picture is the routed top (`make doc-image`). The specification is in `doc/` (`spec.rst`, `interface.rst`,
`design_review.rst`, `replay_model.rst`, `integration.rst`).

**Status: not signed off as a design.** Both levels give SIGNOFF PASS in a
whole `signoff` run on the layout built from commit `764c93b` (the top's
feed points assume the chip's M8 straps every 10.8 um, which chip
integration must confirm). Flat timing across the hierarchy misses by
26.2 ps at the slow corner on the path from the sequencer through `rp_hold`
to `ctl_wr_ready`, which neither level's own run sees, and it stands in
`signoff/pending`. The B0 ECO has not started.

## Targets and results

Figures come from the whole sign-off run of each level on the layout built
from commit `764c93b` (slow corner SS 0.63 V 100 C and fast corner FF, 5%
derates, 10% on the SRAMs, extracted parasitics, propagated clocks), unless
a row says otherwise. Both runs gave SIGNOFF PASS. The SRAMs have only a typical view and an abstract, so every
figure on an SRAM path is an estimate.

| target | specification | partition `mdp_subch` | top `bracken_mdp` |
|---|---|---|---|
| read throughput per channel | at least 67.2 GB/s | 67.20 GB/s (bench `workload`) | 67.20 GB/s |
| write throughput per channel | at least 59.7 GB/s | 59.73 GB/s | 59.73 GB/s |
| setup at SS, 0.952 ns | not negative | +51.9 ps | +33.0 ps |
| hold at FF (5 ps uncertainty) | not negative | +6.0 ps | +7.1 ps |
| data transition | at most 120 ps | met (electrical) | met (electrical) |
| clock transition | at most 60 ps | 38.4 ps at TT | 42.9 ps at TT |
| static IR drop | 0.8% partition, 1.2% top | 0.58% | 1.02% (feed points every 10.8 um) |
| DRC and router markers | none beyond a stock block | 0 and 0 | 0 and 0 |
| size | partition about 24,000, top about 12,000 own cells | 16,698 synthesized (ALIGN_DEPTH 6), 25,384 placed | 5,269 synthesized, 13,379 placed (about 4,900 port buffers) |
| partition utilization | 46% (cells over core less macros and halos) | 45.8% | |
| channels between partitions | at most 12 um | | 10.368 um |
| outline | about 2.4 : 1 | 86.4 x 130.68 um | 387.072 x 158.220 um (2.45 : 1) |
| routing layers | partition M1-M6, top M1-M7 | M2 to M6 used | M2 to M7 used |
| SLVT share | at most 35% of cells | 0.23% (placement) | 3.22% (placement), 0.59% over the design |
| coverage | 90% of lines and branches | 100% and 100% | 99.8% and 98.1% |
| mutants | 85% of 30, 70% of 20 in control | 96.7% and 80% | 96.7% and 95% |
| hold buffers | under 8% of cell area at B0 | 6.12% at A0 | 4.63% at A0 |
| flat timing of the whole hierarchy | not negative | | **-26.2 ps** setup at SS in func (rp_hold to ctl_wr_ready), other corners and modes met (runs/flat_timing.rst) |
| B0 cells touched | at most 4% of instances | 7 (0.03%) on the routed partition | not measured on the routed top |

## Open

- The top's IR figure rests on feed points every 10.8 um on its M7 straps
  (`runs/bracken_mdp_route.rst`).
- Flat timing: the `rp_hold` to `ctl_wr_ready` path (-26.2 ps). Registering
  `rp_hold` in the write ingress ends it (`runs/flat_timing.rst`).
- The B0 hold and transition ECO and its sign-off configurations.
- RTL freeze has not been declared.
- The write-order logs stand upright with their pins facing east. The
  plan's north-facing logs cannot be routed in this kit (their M4 pins fall
  across the tracks when turned), see `runs/bracken_mdp_route.rst`. This
  change of the plan has not been reviewed again.
- Seven mutants of two draws survive, with the reasons in
  `doc/verification.rst`.
- The locked planned cell counts are twice the specification's estimates at
  both levels. They are kept as locked and listed in `signoff/pending`.

## Using the repository

The test command, which CI runs, is:

    make ci

It runs the bench and the mutants at the top and the bench at the partition
(`signoff run --only lock,design,bench,mutants`), the model's unit tests,
placement of both levels, the floorplan and constraint checks (and their
failing cases), the equivalence check of the partition's placed netlist, and
`signoff run --early` on both levels. Other targets:

| target | does |
|---|---|
| `make bench` | builds the testbench and runs its twelve runs |
| `make model` | runs the two Murphi models of the write retry (outside CI, needs `rumur`) |
| `make model-test` | unit tests of the Python reference model |
| `make place LEVEL=mdp_subch` | synthesis, floorplan, power grid, scan, placement of the partition |
| `make place LEVEL=bracken_mdp` | the same for the top, with the partition's views |
| `make check-floorplan LEVEL=...` | the floorplan and scan targets on the placed level |
| `make equiv LEVEL=mdp_subch` | equivalence of the placed netlist with the RTL |

`build/` should be a link to a folder outside the checkout (for example
under `/var/cache`); CI makes one if it is missing.

## Tools needed

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools and their versions
  are listed in `tools/README.rst`. OpenROAD draws the pictures, KLayout
  merges GDS, Verilator runs the bench, Python 3 runs the model and rumur the
  Murphi models.
