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

![Placed tile](runs/tile/place.png)

*Placed `sre_tile`, run `tile-place` of the trial netlist (see runs/).*

## Targets and results

Figures come from the runs recorded in runs/, on commit `COMMIT_OF_FIGURES`.
Placement timing uses placement parasitics and ideal clocks, so it is an
estimate of what the clock tree and routing will give.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C, 5% OCV, 27 ps) | 909 ps | tile WNS -7.9 ps after placement | open: no clock tree or routing yet |
| Hold at SS and FF (8 ps) | >= 0 | tile +20.9 ps (SS), +5.2 ps (FF), ideal clocks | open |
| Throughput with tready held high | 16 pixels per cycle | 16.000 (bench run `test=workload`) | met on RTL |
| Bit-exact output, random back-pressure | no lost or repeated beat | 10 bench runs pass | met on RTL |
| Tile cells | about 24,000 planned | 13,336 synthesized, 16,414 placed with taps aside | below plan, see doc/plan.rst |
| Top cells of its own | about 14,000 planned | 34,015 synthesized | above plan, open |
| SLVT share | at most 35% per level | tile 0% (RVT and LVT only) | met at placement |
| Clock insertion and skew | 600 ps (700 ps on `axil_clk`), 100 ps | not measured | open: no clock tree |
| Outline | about 1.5:1 | tile 50.2 x 74.3 um; top pending | open |
| Static IR drop | 1% tile, 2% top | not measured | open |
| DRC, LVS, GDS | clean | not built | open |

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
`make place` builds both levels through placement, and `make mutants` runs
coverage and mutants.

## Status

Closed: specification, interface and review table; model and cases; RTL of
every unit; the top-level testbench (ten runs pass on the RTL); tile synthesis,
scan-flop swap, floorplan, power grid and placement.

Open: see the table above and signoff/pending.
