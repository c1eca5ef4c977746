Top, seventh full pass
=====================

Run full-top-7 builds the top at commit 6f70b70, at eight threads, from the
placement of full-top-6 (the floorplan, synthesis and placement inputs are
unchanged). The tile is that of full-tile-3, whose inputs did not change.

Clock tree
----------

In full-top-6 the worst FF hold path (-26.3 ps) ended on a branch of column 6
whose buffer ``clock_c6_level1_1`` took 70.2 ps against 21.7 ps for its
sibling. The routed wire of its driving net explains it. That net,
``clock_c6_level2_0_net``, fed six buffers, three in the logic band above the
memory row and three below, from a buffer in the row's pin gap. The router took
the wire north to the upper band, east along M4 and then south again over a
memory on M5 to reach two of the lower buffers, about 140 um of wire for 48 um
of distance and 2.56 kohm against 0.66 kohm for the sibling branch (SPEF of
full-top-6).

Commit 6f70b70 builds two local trees under each tap, one over the gates in the
band above the memory row and one over those below, and balances the spine
registers of each band against the tiles on its own. Clock stage, same
placement:

======================================  ============  ============
Figure                                  full-top-6    full-top-7
======================================  ============  ============
Hold buffers at the clock stage (SS)    150           87
FF hold repair after the tree           -31.9 ps,     -33.1 ps,
                                        3,726 cells   3,302 cells
FF hold after routing and ECO           -26.3 ps      -3.8 ps
======================================  ============  ============

Route stage
-----------

The first global route left 146 overflows. Its three repair rounds found
1,085, 355 and 226 slew violations (1,797, 526 and 323 buffers) and 178, 39
and 43 setup endpoints, with 182, 161 and 187 overflows after each route.
Before rounds 2 and 3 setup stood at -110.0 and -19.2 ps. After the last route
setup was -16.3 ps (TNS -45.2 ps) and hold +19.7 ps at SS with global-route
parasitics (``global_route_timing.txt``).

Detailed routing went from 25,419 violations to 3 and kept them to the last
iteration, all at the west edge of ``u_tile_2``'s abstract (M2 spacing, M6
spacing and end of line, ``route_drc.txt``).

The script that ran this stage also had a repair step after detailed routing,
which took the wires off the violating nets and routed them again around the
kept wiring. Two probes of it on the routed database of full-top-6 (one
violation) showed that it makes things worse, so it was withdrawn before this
stage reached it. The stage then stopped after writing ``8_droute.odb``, and
the fill, the rest of the committed script, ran in a session of its own.

===================================================  ===========================
Probe on full-top-6's routed database                Violations after 20 rounds
===================================================  ===========================
Reroute the violating net ``kset_east[392]``          4 (50 after the first), three shorts with neighbours and the same spacing 3.5 um away
The same net and every net with a pin within 3 um     57 (312 after the first)
===================================================  ===========================

Each probe also stopped once on a pin without access (DRT-1231) on a net that
was not touched, and went on after that net's wires were taken off too.

ECO
---

The ECO read before its repair: setup -38.9 ps (TNS -259.5 ps) and hold
-16.4 ps, SS and FF loaded, scan shifting free (``eco.txt``). It repaired 100
slew nets (85 buffers), 19 setup endpoints (28 cells resized, 20 of them to
LVT) and 45 hold endpoints (51 buffers), and routed all 53,154 nets again. The
reroute left 5 violations, all spacing to a tile abstract on the same line,
x = 123.12 um, which is the west edge of ``u_tile_2`` and the east edge of
``u_tile_13`` (``eco_drc.txt``). Under the rule of commit 6f70b70 the ECO keeps
such a reroute, since the route stage leaves the same kind. Threshold-voltage
swaps on 12 cells then took setup from -38 ps after the reroute to +2.2 ps.

Final database, extracted parasitics, one corner a session: SS setup +2.2 ps,
hold +29.1 ps; FF setup +234.3 ps, hold -3.8 ps (TNS -30.3 ps). The FF misses
are paths of the AXI4-Lite registers (``snap_rows``, ``snap_blur``) and
``axil_clk`` paths, which the ECO leaves out because its two corners mix the
divided clock's latency (``ECO_SKIP_CLOCKS``).

A second ECO of the final database, with FF alone and every clock timed, ran
outside the Makefile (``build/topF``, six threads). It took FF hold from -3.8
to +5.0 ps with 19 cells, and its reroute of 53,457 nets left 2 violations,
both spacing to a tile abstract. Its SS setup after that reroute was not read
(the first reroute cost about 35 ps there), and it is not part of the build or
of the sign-off run. It shows that a session at FF alone closes the paths that
the two-corner ECO leaves out.

Flat timing
-----------

``checks/flat_timing.sh`` on the routed hierarchy fails at both corners
(``flat_timing.txt``):

=========================================  ==============  ==============
Figure                                     full-top-6      full-top-7
=========================================  ==============  ==============
Tile skew at SS, against 100 ps            95.0 ps         94.9 ps
Tile skew at FF                            64.2 ps         62.4 ps
Insertion on ``clk`` at SS, against 600    584.6 ps        612.0 ps
Insertion on ``axil_clk`` at SS, 700       543.0 ps        589.5 ps
Top-to-tile setup at SS                    -65.0 ps        -51.7 ps
Tile-to-top setup at SS                    -2.9 ps         +22.4 ps
Hold inside the top at FF                  -26.3 ps        -3.8 ps
=========================================  ==============  ==============

Insertion now misses the cap on 19 of 46,001 clock pins, the kernel-set
registers ``kset_east`` behind the kernel memory's gate
(``u_kernel_memory/u_east_gate``). Their branch under tap 4 (south band)
passes three delay buffers, three tree levels and the gate, which takes
56.9 ps on a 51.8 ps input edge at SS. The top's registers spread by
114.8 ps at SS (``top_clk`` row of ``flat_timing_SS.csv``). Why this spread
is larger than in full-top-6 was not read. The worst top-to-tile path runs
from ``kset_west[16]`` to ``u_tile_0/kset_taps_q[16]``.

Scan flush and SLVT
-------------------

``checks/scan_flush.py`` on the final netlist passes on all sixteen chains
(``scan_flush.txt``). ``checks/slvt_share.py``: 0% SLVT at both levels.

Sign-off
--------

``signoff run signoff/sre_top.toml`` (``top/signoff.txt``) ends with SIGNOFF
OPEN: every check that fails is in signoff/pending, so the top is not signed
off. It passed 26 checks, among them gate-level runs, equivalence, RTL
comparison, mutants, coverage, power (177.83 mW at TT), IR drop (1.34% on VDD,
1.24% on VSS), LVS, DRC on the 301 windows that the deck drew of 1,504, the
clock, crossing and constraint checks, and setup at every corner (+2.2 ps).
Open:

- slack: hold at FF in ``func`` -3.8 ps (14 endpoints, 30.3 ps in all), and
  in ``shift`` -10.8 ps at SS, -16.5 ps at TT and -18.1 ps at FF, the worst
  from the port ``s_axil_arvalid`` to ``s_axil_arready`` (15 endpoints at FF).
  The flow's repairs time the ``func`` constraints, with scan shifting free,
  and leave ``axil_clk`` paths out after the tree;
- electrical: 18 pins over the 320 ps slew limit at SS (57 in full-top-6),
  the worst 366.8 ps at ``u_tile_8/kset_taps[109]``, and one at TT;
- routing: the 5 violations that the ECO's reroute left;
- record: no passing run to record.

Next: repair hold in the ECO's own session at FF alone with every clock
timed and with the ``shift`` constraints, give the kernel broadcast more slew
margin, read the spread of the top's registers, and take the abstract's
obstruction back from the tiles' side edges (with a matching routing keep-out
in the tile) so that the router can approach the side-edge pins.
