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
broadcast to the tiles. Release-7, the build of commit `280a5ae`, routes both
levels clean, `signoff run` gives SIGNOFF PASS for `sre_tile` and SIGNOFF PASS
for `sre_top`, and the project's checks all pass: the scan flush, the
four-state check, flat timing of the routed hierarchy at SS and FF, and the
SLVT share (runs/release_7.rst). `signoff run --release` passes at both
levels on the same build. Release-7 is release-6's build folder
restarted at the top's patch; a build of `280a5ae` from an empty folder has
not been run.

![Routed tile](runs/tile/final.png)

*`sre_tile` after routing, fill and ECO (run full-tile-6): 46.656 x 93.960 um,
every signal pin on the south edge, which faces the spine, and the M6 supply
straps.
The routed top of release-7 is in `runs/release7/final.png`.*

## Targets and results

The figures come from run release-7 (runs/release7/, runs/release_7.rst):
`make -j2 signoff THREADS=8` at commit `280a5ae` in a clean clone, on a copy
of release-6's build folder (built from empty at commit `ee67140`), from the
top's patch on. Stages before the patch, synthesis and the tile are
release-6's. Make ran the patch, the views, both levels' sign-off runs and
the project's checks; bench, coverage and mutant figures are from the same
sign-off runs.

| Target | Limit | Measured | Status |
| --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C, 5% OCV, 27 ps), 909 ps | WNS >= 0 | tile +13.1 ps; top +9.7 ps | met |
| Hold at SS, TT and FF (8 ps) | >= 0 | tile +3.1 ps, top +5.7 ps, both at FF, in `func` and `shift` with every register clocked | met |
| Throughput, tready held high | 16 pixels per cycle | 16.000 (run `test=workload`) | met on RTL |
| No lost or repeated beat, bit-exact | 11 bench runs | all pass on RTL and in the sign-off's gate-level runs (release-7) | met |
| Coverage, lines and branches | 90% | 100% and 100% at both levels (release-7) | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30; top 28 of 30 and 19 of 20 (release-7) | met |
| Freeze after tready falls | within 4 cycles | third edge, RTL assertion `freeze_rule` | met on RTL |
| SLVT share | at most 35% per level | 0% (RVT and LVT only), `checks/slvt_share.py` | met |
| Clock insertion | 600 ps (700 ps on `axil_clk`) | flat timing of the routed hierarchy at SS: 397.6 to 561.6 ps; `axil_clk` up to 548.9 ps | met |
| Skew across all tiles | 100 ps | 86.4 ps at SS, 60.8 ps at FF (flat timing) | met |
| Outline | about 1.5:1, 58% tile utilization | 462.672 x 311.040 um, 1.49:1; tile 57.3% | met |
| Static IR drop | 1% tile, 2% top | tile 0.40%; top 1.28%, supplies at the 108 bump points | met |
| DRC, LVS | clean | both levels: no rule beyond a stock block's on the deck's windows (the top's 301 of 1,504), LVS pass, sign-off's routing check pass | met |
| Slew at the top | 320 ps (`set_max_transition`) | no pin over at any corner (sign-off's electrical check); no capacitance miss | met |
| Flat timing across the tile boundary | >= 0 | top-to-tile +3.5 ps and tile-to-top +41.7 ps at SS; hold at FF top-to-tile +50.0 ps, tile-to-top +8.6 ps (flat timing) | met |
| Flat timing, worst path of any kind | >= 0 | setup +3.5 ps at SS, hold +3.9 ps at FF (flat timing) | met |
| Tile cells | about 24,000 planned | 13,323 synthesized, 14,357 placed | below plan |
| Full scan | every chain shifts | tile and all 16 top chains pass `checks/scan_flush.py` (zeros, ones and a random pattern) | met |
| Top cells of its own | about 14,000 planned | 35,003 synthesized (release-6's synthesis, which release-7 keeps) | above plan |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the case generator |
| `tb/` | top-level testbench, unit benches, the reset and scan flush benches, models of the SRAM macro and the clock gate |
| `tests/` | model and check tests, inputs in `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `checks/` | the project's own checks: floorplan and scan targets, SLVT share, scan flush, four-state reset, flat timing |
| `signoff/` | sign-off configuration, the locked limits, the bump plan and the pending list |
| `runs/` | run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (sign-off), Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and
Python 3 with pytest, together with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model and check tests, the stream control's unit bench, the
four-state reset check, the testbench, mutants and coverage through
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
tile flow through placement, the project's floorplan and scan check, and
`signoff run --early` at both levels. The top's sign-off run takes longest,
so it runs on 7 of the machine's 15 cores while the other parts run one after
another at eight threads. CI took 11 minutes in run ci-8, a clean clone of
commit `8f0a6e3` with an empty HOME, beside a sign-off run of the top
(runs/release_7.rst, runs/index.rst).

`make tile` and `make top` build each level to GDS and its views: LEF, Liberty
for SS, TT and FF, netlist, SPEF and a stand-alone SDC for each mode
(`sre_tile.func.sdc`, `sre_tile.shift.sdc`, `sre_top.func.sdc`,
`sre_top.shift.sdc`, described in "Southport-SRE interface", section
"Hand-off constraints"). `make checks` runs the project's own checks of the
built levels, and `make signoff` does all of it and runs the sign-off command
on the tile and then the top.

## Status

RTL freeze was declared at commit `4b1bd4d`. The top's RTL has changed once
since, at commit `e6ea725`, which mends three faults at its ports: a W1C clear
lost an error raised at the edge that took the write, every port still took a
transfer at the first edge at which its domain's synchronized reset acts, and a
kernel command cut by `axil_rst_n` wrote zeros into another profile. The bench
has a test for each, which fails on the RTL before the fix
(runs/port_faults.rst). The tile's RTL is unchanged since `9e725df`.

Release-7 is the build of the mended RTL and of the current flow. It is
release-6's build folder, built from empty at commit `ee67140`, restarted at
the top's patch with commit `280a5ae`; besides run records, the commits
between them change only the patch and the Makefile's rules for the files
written with a final database. The patch now gives every register and memory that captures from a
tile 10 ps more setup and hold uncertainty than the level's, since flat timing
of release-6 read those paths up to 6.9 ps worse than the top did through the
tile's Liberty model, and flat timing of release-7 passes at SS (+3.5 ps) and
FF (hold +3.9 ps). `signoff run` gives SIGNOFF PASS for `sre_tile` (27 checks,
runs/release7/tile_signoff.txt) and SIGNOFF PASS (30 checks) for `sre_top`
(runs/release7/top_signoff.txt), and the scan flush passes on the tile's chain
and all 16 of the top's (runs/release7/checks.txt). The build history, each
release's misses and the fixes that followed are in runs/index.rst.

Still listed in signoff/pending, with their figures: the cell counts of both
levels against the plan's estimates, the global route's overflow of the top
(377 in release-6's route stage, which release-7 keeps, after the third repair
round), which the detailed router clears, and two of the plan's clock
budgets. The tile pins see the clock 341.8 to 365.2 ps after
the port at SS against the plan's 250 ps, and the tile's own tree spreads by
59.4 ps against 30 ps (runs/release_2.rst). The specification's 100 ps of skew
across the tiles is met.

Known weaknesses:

- Two mutants survive and are equivalent on every reachable state: the select
  of the odd coverage bank's address (`rtl/sre_coverage_buffer.sv`, assertion
  `odd_read_address`) and the output FIFO's full flag (`rtl/sre_stream_out.sv`,
  assertion `level_bound`: the level never exceeds 3). A third, the centre row's
  own mask of the west window column stuck at 1, is argued equivalent, since an
  invalid centre row's strength is forced to zero later; this is not proved.
  A fourth, bit 14 of the row countdown, survived release-2's bench and is
  caught from commit `2c9f893` by a swath with ROWS of 16,385.
- The tile's Liberty views give each input's setup and hold as a table over
  its transition from 5 to 320 ps (commit `dc10239`), built from five scalar
  models; the clock pin's own transition is not a table index. Flat timing
  (`checks/flat_timing.sh`) remains the full check across the boundary.
- The scan flush is the only check of the top's chains. It runs in
  `make checks`, after the whole flow, and not in CI.
- The clock trunk's nets are routed as ordinary nets, so a trunk branch can
  take a detour through congestion. In the route stage of release-6 and
  release-7 the west branch
  of the trunk's middle net ran about 50 um south and back, and the ECO's full
  reroute, which routes the clock nets again, evened the two halves (90.5 and
  87.4 ps at SS in the final database).
- The patch repairs the top against the tile's Liberty model, with 10 ps more
  setup uncertainty on the tiles' clock pins and 10 ps more setup and hold
  uncertainty on the registers and memories that capture from a tile. The
  margins rest on release-6's differences (6.9 ps setup, 4.9 ps hold). The
  model's single arc from `clk` to an output lies between the tile's own early
  and late arrivals (170.8 ps against 155.5 and 181.4 ps for `cls_out[7]` at
  FF, read in an OpenROAD session outside the flow), so hold through it is
  about 7 ps optimistic before the margin; a model without that difference
  has not been tried.
- Release-7 is a restarted build: make's dates were set back on the files
  whose content had not changed, and `flow/eco_procs.tcl`, changed only in the
  procedure that the patch alone calls, was taken as unchanged for the tile's
  and the top's ECO. A build of `280a5ae` from an empty folder has not been run.
- The hand-off SDCs state each port delay as a number for setup at SS and hold
  at FF only. Read in OpenSTA, the AXI4-Lite ports' slack differs from the
  committed constraints' by the clock reconvergence credit on `axil_clk`
  (outputs up to 89 ps more, inputs up to 14 ps less, on the top after clock
  tree synthesis; "Southport-SRE interface", section "Hand-off constraints").
- The tile's clock spread is 59.4 ps at SS in release-2 against the plan's
  30 ps, by design: its input registers take the clock 35 ps early to meet the
  port hold check. With the 23 ps between the tile pins, the skew across the
  tiles is 83.0 ps at SS, 17 ps inside the 100 ps limit. A tile without the
  early clock needed four times the hold buffers and did not route
  (runs/top_full_pass_6.rst).
- The top's trunk reaches the tile pins through seven buffers, about 100 ps
  over the plan's 250 ps. Three trials (runs trunk-a, trunk-b and trunk-c in
  runs/top_trunk.rst) did not close it. Five buffers with a double-width rule
  on the trunk nets reached the taps 75 ps earlier at global route, but
  detailed routing left 33 violations of the kit's rectangles-only rule, since
  M4 and M5 allow only the kit's listed widths. Without the rule the taps came
  only 20 ps earlier. The kit's legal wide widths on release-2's trunk routed
  clean but made the tile pins 10 to 17 ps later. None is in the flow.
- The ECO keeps its reroute when it leaves up to 8 violations that are all
  spacing to a tile's abstract (`ECO_BLOCK_VIOLATIONS`), and it does not count
  violations against the keep-out strips alone, since the final database goes
  without the strips. In full-top-8 and full-top-9 the reroute was not kept,
  and full-top-12's ended with no violation, so neither rule has decided a
  final database.
- The ECO's reroute runs up to 64 iterations. In full-top-9 it held 9
  violations from the 22nd to the 46th iteration, then 9 minutes for the 50th
  and 22 for a third of the 51st, so a reroute that does not converge costs
  hours. full-top-12's reroute ended with no violation at its 27th iteration.
- The route stage makes keep-out strips only along macro edges with signal
  pins (commit `578082e`). The tiles' side edges now carry no pin, so they get
  no strip, although strips there had kept the router's vias off the tiles'
  abstracts in full-top-7. full-top-12's route stage ended with no violation
  all the same.
- OpenROAD's `repair_timing` selects detailed-routing parasitics once every net
  has a wire, and then stopped with a segmentation fault in its first resizing
  move (in the global router's callback, seen on a tile). The ECO now takes the
  wires off before its repairs, which suits its full reroute. An ECO that keeps
  the untouched nets' wires was tried on full-top-9's database outside the
  Makefile: `extract_parasitics` drops the detailed router's patches from every
  wire, which must be saved around it, and the reroute of 453 nets still ended
  with 6 shorts against kept broadcast nets at the tiles' pin edges after 64
  iterations, each iteration of which took 10 to 14 minutes over the whole die.
  A second pass that also took the wires off those kept nets stood at 130
  violations in its second iteration when it was stopped. It is not part of the
  flow.
- The patch's detailed route stopped on a pin without an access point
  (DRT-1231) on nets that it had not touched, in its first two attempts on
  full-top-13, patch-trial-a, full-top-14, release-1 and release-2, each time on the scan enables
  of the same two flops. Their kept wires ended on the flops' SE rail at a gcell
  edge beyond the last access point, and the patch now routes again every kept
  net whose wire ends on a cell pin at a gcell edge. In run patch-trial-b that
  added nine nets, and the first attempt routed clean (run record "Pin access in
  the patch's reroute"). The rule leaves block pins out and has been seen on one
  database only. A patch that still stops runs again with the failing pins' nets
  routed too, up to three times; a patch that still stops then is not used, and
  the ECO's database goes on unpatched.
- The patch's resizer leaves nets whose routed wires break the slew limit
  while their estimate does not. The patch then adds one buffer halfway between
  the driver and the failing loads, made with odb calls, since `insert_buffer`
  stopped OpenROAD with a segmentation fault there. The buffer's nets are routed
  again and are not judged again before the sign-off run.
- The 20 ps setup margin on output ports rests on one measured difference of
  12.4 ps between the top's and flat timing's reference registers.
- The ECO's full reroute does not always converge. From full-top-12's routed
  database, at seven threads and with the tile-capture uncertainty, it made as
  many repairs of each kind as full-top-12's ECO but held 5 or 6 violations from
  its 29th iteration and was stopped in its 51st, where full-top-12's, at eight
  threads, routed clean at the 27th. Which difference caused it was not
  separated. The Makefile's default is eight threads.
- The tile's FF hold slack is +3.1 ps. Hold inside a block has been read 4 to
  6 ps worse in flat timing than alone on this kit, so the top's flat timing
  must confirm it.
- Run full-top-7's route stage ran a script with a repair step after detailed
  routing that was withdrawn before it was reached; the stage stopped after its
  routed database, and the fill, the rest of the committed script, ran in a
  session of its own (runs/top_full_pass_7.rst).
- The bench does not test APPLY and a first beat on the same edge, ROWS = 0,
  scan, or profile taps other than five. Every reset in the bench changes a
  quarter period after a clock edge, so a reset that changes on an edge is not
  simulated, and the cut kernel reads and the writes cut two or three cycles
  after their offer pass on the RTL before the port fixes too.
- The port fixes mask each port's flop with the synchronized reset, so the
  reset synchronizer's output flop now also starts a path to seven ports. Its
  timing has been read only at release-3's global route, at SS: it is the worst
  path to each of these ports, with setup slack of +57.0 ps at `s_axis_tready`,
  +76.8 ps at `m_axis_tvalid` and +292 ps or more at the AXI4-Lite ports, and
  its clock arrives 22 ps before the reference register's.
- The four-state check simulates the RTL as Yosys elaborates it (`read_slang`,
  `proc`), because Icarus 13 can't compile several of its constructs; the
  divider's toggle is deposited to 0 and to 1, since it is never reset.
- The scan flush covers shift only, with zero delay; capture is not tested.
- The reset's 500 ps bound and the tile's input timing budgets are the
  project's own figures.
- The locked cell limits (48,000 for the tile, 28,000 for the top) are twice
  the planned sizes of the statement of work (24,000 and 14,000).
- make rebuilds a stage when its inputs' dates change, not their content.
