Top, fourth full pass
=====================

Run full-top-4 built the top from synthesis to sign-off at eight threads, with
the flow of commit 1d735a5 and the RTL frozen at 4b1bd4d. The tile was rebuilt
in the same build from commit 01bee3c (full-tile-2 again, identical figures and
SIGNOFF PASS). Figures are at SS unless noted.

Global route and ECO
--------------------

The third pass's ECO changed 4,568 cells and its reroute did not converge
(``top_full_pass_3.rst``). Here the global-route repair took the slew and load
margins (20% and 10%), and the ECO kept small ones (10% slew, 5% load, 10 ps
setup, 5 ps hold). The repair rounds at global route did most of the mending:

=================  ==========  =======  =======  ==============  =============
Round              Slew found  Resized  Buffers  Setup failing   After route
=================  ==========  =======  =======  ==============  =============
1                  2,710       1,847    290      167 endpoints   -104.9 / -6.1
2                  1,302       332      91       62 endpoints    -1.5 / +14.2
3                  1,044       200      58       20 endpoints    -87.3 / +14.4
=================  ==========  =======  =======  ==============  =============

(setup / hold WNS in ps with global-route parasitics). The overflow was 162
after the first route (M2 32, M3 7, M4 63, M5 15, M6 41, M7 4) and 165 after
the last. The worst path after the last round was ``blur_east[68]`` to the blur
window of ``u_tile_7``, whose last wire had 498.5 ps of delay. Detailed routing
went from 22,602 violations to none in six rounds and 29.0 minutes.

With extracted parasitics the routed database was much better than its global
route. The ECO's own lines (``eco.txt``)::

  before: setup wns -2.8 tns -7.6
  before: hold wns -15.9 tns -41.6 (scan_en free)
  48138 nets routed again, 0 violations left
  205 cells added or resized, 6 swapped to LVT, 48138 nets routed again
  after: setup wns -39.7 tns -140.0
  after: hold wns 4.4 tns 0.0 (scan_en free)

The repair found 899 slew violations inside its margin and added 29 hold
buffers. The reroute converged like the first route (22,535 violations to none
in six rounds, 27.9 minutes), but setup ended 37 ps worse than before it. The
worst path starts at a tile output, ``u_tile_11/cls_out[0]``, whose net the
repair had given a BUFx12f load and the reroute had routed again.

Sign-off
--------

``signoff run signoff/sre_top.toml -j 8`` gave SIGNOFF FAIL. Closed against
full-top-2: DRC (no rule beyond a stock block's), LVS, the clock checks
(port register skew), and the insertion cap in flat timing (575.7 ps at most
at SS, no pin over 600 ps). Open:

===========  ============================================================
Group        Finding
===========  ============================================================
gatesim      10 of 20 runs fail on the final netlist, lanes 3 to 5 off by
             a few codes
equiv        ``u_coverage_window.render_low[0][1056]`` differs from the
             synthesized netlist
structure    16 ``scan_out`` nets with two drivers in the written netlist
rtl          257 registers differ from the RTL, the kernel port's ``step``
             has no partner
slack        -39.7 ps, ``u_tile_11/cls_out[0]`` to ``orient_next[833]``,
             5 endpoints
electrical   92 pins over 320 ps, worst 341.8 ps
power, ir    not judged, since the workload fails on the final netlist
===========  ============================================================

Flat timing (``checks/flat_timing.sh SS FF``) gave a tile skew of 103.1 ps at
SS (71.7 ps at FF), top-to-tile setup -148.8 ps on ``blur_west[35]`` into
``u_tile_0``, tile-to-top -57.8 ps, and 32 drivers without parasitics.

Causes and fixes
----------------

The gate-level failures and the equivalence miss have one cause. After the
tree, ``flow/chain_ends.tcl`` swapped the chain end of chain 5,
``render_low[0][800]``, with ``render_low[0][1187]``. It walked back from
``scan_out[5]`` through placement buffers and rewired the input of
``wire14758``, which also fed the inverter that makes ``render_low[0][800]``
for the next stage of the coverage delay line. ``render_low[0][1056]`` then
took another pixel. The script now moves the rewired pin up through a buffer
only while the buffer drives the chain alone, and no longer takes the flop just
before the chain end as a candidate (commit 99318da).

The double drivers came from the stitch. The tiles' ``scan_out`` pins kept
their synthesized nets, which were named like the top's ports, so the written
netlist read them as the ports. The same names left the 32 drivers in flat
timing without parasitics. The nets are now renamed ``u_tile_K_scan_out``.

The RTL comparison fails because Yosys recoded the kernel port's state
register. Synthesis now runs with ``-nofsm``. The tile has no state machine and
its netlist does not change.

The tile-to-top miss starts at the tile's output buffer, a BUFx2, which saw
28.4 fF and a 172 ps slew at ``cls_out[0]``. The tile's outputs now get
BUFx6f_ASAP7_75t_L. In the tile's Liberty, ``cls_out[0]`` at 23 fF went from
405.0 ps to 357.8 ps from the clock pin (full-tile-3).

The top-to-tile miss shows in flat timing only. The tile's Liberty has scalar
setup and hold values and no slew limit on its input pins, so the top's repair
never saw the slow edge at the far tiles of a blur broadcast net, and the
tile's input buffer took 551.5 ps from the driver in the flat path. The top's
constraints now set the 320 ps limit on the whole design.

Not run in this pass: the scan flush (the chains were known to be broken), the
SLVT count and the hand-off of these views.
