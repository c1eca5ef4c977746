# Southport-SRE

Southport-SRE is the absorber-shadowing render engine of one sensor channel of
the mask inspector's image processor. It takes coverage rows from the
rasterizer on a 128-bit AXI4-Stream (sixteen 8-bit pixels a beat) and sends the
expected intensities to the die-to-database comparator on a 192-bit
AXI4-Stream (sixteen 12-bit pixels a beat), at sixteen pixels per cycle. Each
intensity is a programmable 3x3 blur of coverage plus the profiles that nearby
edge pixels scatter along their edge normals, rounded and saturated once.

The block is built on ASAP7 at 1.1 GHz as sixteen hardened tiles (`sre_tile`,
one per pixel lane) under a top (`sre_top`) that holds twelve
`fakeram7_64x256` SRAMs, the AXI4-Lite registers, row sequencing, stall and the
broadcast to the tiles. The design is not signed off: the flow ends at
placement, and the status below lists what is open.

![Placed top](runs/top/place.png)

*`sre_top` after placement (run trial-top-2): sixteen tiles in two rows, the
twelve SRAMs in the spine between them, and the power grid over all.*

## Targets and results

Figures come from the runs in runs/index.rst, on commit `6dfb67d`. Timing is
from placement or global-route parasitics with ideal clocks, so it estimates
what the clock tree and routing will give. Bench, coverage and mutant figures
are from `signoff run --only` on the same commit.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C, 5% OCV, 27 ps), 909 ps | WNS >= 0 at sign-off; -45 ps at placement | tile +11.1 ps, top +11.5 ps after placement; top -118.2 ps after global route | open |
| Hold at SS and FF (8 ps) | >= 0 | tile +20.9 / +5.2 ps, top +35.4 / +1.2 ps, ideal clocks | open: no clock tree |
| Throughput, tready held high | 16 pixels per cycle | 16.000 (run `test=workload`) | met on RTL |
| No lost or repeated beat, bit-exact | 10 bench runs | all pass on RTL | met on RTL |
| Coverage, lines and branches | 90% | 100% and 100% at both levels | met on RTL |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30; top 29 of 30 and 19 of 20 | met |
| Freeze after tready falls | within 4 cycles | third edge, RTL assertion `freeze_rule` | met on RTL |
| SLVT share | at most 35% per level | 0% at both levels (RVT and LVT only) | met at placement |
| Tile cells | about 24,000 planned | 13,336 synthesized at five taps | below plan |
| Top cells of its own | about 14,000 planned | 34,156 synthesized | above plan |
| Outline | about 1.5:1 | 491.6 x 267.8 um, 1.84:1 | open until RTL freeze |
| Global-route overflow | none | 1,145, most in the spine | open |
| Clock insertion, skew | 600 ps (700 ps on `axil_clk`), 100 ps | not measured | open: no clock tree |
| Static IR drop | 1% tile, 2% top | not measured | open |
| GDS, DRC, LVS, views | clean | not built | open |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the case generator |
| `tb/` | top-level testbench, unit benches, models of the SRAM macro and the clock gate |
| `tests/` | model tests, generated cases in `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own checks (floorplan and scan targets, SLVT share) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with
pytest, together with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model tests, the testbench through `signoff run --only
lock,design,bench` at both levels, the tile flow through placement, the
project's floorplan check and `signoff run --early` at both levels.
`make place` builds both levels through placement and the top's global
route, and `make coverage` runs coverage and mutants.

## Status

Closed: the specification, interface and review table; the model and its
cases; the RTL of every unit; the top-level testbench (ten runs pass on the
RTL); synthesis, scan-flop swap, floorplan, power grid and placement of both
levels, the top's global route, and the tile's abstract views.

Open, each with its figure in signoff/pending: scan stitching, clock trees,
detailed routing, GDS and the hand-off views, the project's flat timing of the
routed hierarchy, the scan flush and four-state simulations, the outline, the
top's congestion and its setup after global route. Nothing is signed off.

Known weaknesses:

- Two mutants survive and are equivalent on every reachable state: the select
  of the odd coverage bank's address (`rtl/sre_coverage_buffer.sv`, assertion
  `odd_read_address`) and the output FIFO's full flag (`rtl/sre_stream_out.sv`,
  assertion `level_bound`: the level never exceeds 3). The room rule of the
  advance decision therefore never acts, and no test can show its loss.
- Six review findings (R2, R5, S1, S3, S4, S5) have been seen to fail with
  their fix removed; for the others the runs show only that the fixes hold.
- The bench does not test a W1C write meeting a new error in the same cycle,
  APPLY and a first beat on the same edge, ROWS = 0, scan, or profile taps
  other than five.
- Synthesis merges the sequencer's registered decision copies into one flop.
- The locked cell limits (48,000 for the tile, 28,000 for the top) are twice
  the planned sizes of the statement of work (24,000 and 14,000).
