Port faults, release-3 and release-4
====================================

Three faults at the top's ports were mended in the RTL of commit e6ea725, and
the top-level testbench got a test for each. Release-3, the layout of the
mended RTL, was started from an empty build folder and stopped in the top's
detailed route, which did not converge at one corner of a memory. Release-4
took the hold buffers out of the channel at that corner and routed the route
stage clean, but the ECO's full reroute did not converge at the same corner.

The faults
----------

=========================  ===============================================  ===============================================
Fault                      Cause                                            Fix in e6ea725
=========================  ===============================================  ===============================================
W1C loses an error raised  ``sre_axil_regs`` registers the clear at the     ``sre_stream_in`` registers the error bits
at the edge that takes     accepting ``axil_clk`` edge and ``sre_top``      raised at each edge, and the clear spares
the write                  applies it at the next core edge, which          those raised at the edge before it, which is
                           cleared a bit raised at the accepting edge       the accepting edge
Ports take a transfer at   every port flop was loaded from the reset of     each port is its flop masked by the
the first edge at which    the cycle before, so it was still high at the    synchronized reset (itself a flop), and the
the synchronized reset     edge where the reset first acts                  AXI4-Lite fire signals use the masked ports
acts
A KCMD taken as            ``sre_kernel_port`` took the class slot, the     the command takes set, half, slot, profile
``axil_rst_n`` falls       profile and the direction live from the          and direction when it starts
writes zeros into a        register domain, whose reset cleared them
profile                    before the merged word was written
=========================  ===============================================  ===============================================

The ports covered by the second fix are ``s_axis_tready`` and ``m_axis_tvalid``
in the core domain and AWREADY, WREADY, ARREADY, BVALID and RVALID in the
AXI4-Lite domain. Inside the stream FIFOs the flops still drive the counts and
pointers, which the same reset edge clears.

Tests
-----

The bench's new checks (commits 11dee55 and 20f80a5) were run on the RTL of
commit ab4661f, before the fixes, and on e6ea725, with ``signoff run
signoff/sre_top.toml --only lock,design,bench``. On ab4661f four runs fail, on
e6ea725 all eleven pass.

- ``test=framing`` puts a STATUS clear of each error kind from four cycles
  before to five after the edge that raises the error. Before the fix each kind
  failed at the accepting edge, for example::

    clear of ERR_NO_TUSER accepted at the edge that raises it: error bits 0 after it, expected 1

- A monitor counts the clock edges after each fall of ``rst_n`` and
  ``axil_rst_n`` in every run and fails on any handshake from the third edge
  after the fall to the second after the rise. Before the fix it failed
  ``test=resets``, ``test=reset_min`` and ``test=reset_cuts``::

    s_axis_tready high at rising edge 3 of clk after rst_n fell
    BVALID high at rising edge 3 of axil_clk after axil_rst_n fell
    write response taken at axil_clk edge 3 after axil_rst_n fell

- ``test=reset_cuts`` (new) cuts a KCMD write to each class of set 14 with
  ``axil_rst_n``, 0 to 3 cycles after it is offered, and reads all eight
  classes back. Before the fix 16 trials zeroed class 0 or class 4::

    class 4 of set 14 reads 00000_00000000 after a KCMD write of class 7 cut by axil_rst_n 0 cycles after it was offered, expected e7216_233d2ac3

  It also checks that no output beat follows ``rst_n`` until a new swath
  starts, which catches the mutant that removes the reset of the
  ``m_axis_tvalid`` flop.

Cut KCMD reads, and cut writes 2 and 3 cycles after the offer, passed before
the fix too. Every reset in the bench changes a quarter period after a clock
edge, so a reset that changes on an edge is not simulated.

CI on commit b3fd138 (run ci-2, ``.ci/run`` on a clean clone with an empty
HOME) passed in 12:05: lines and branches 100% at both levels, the tile
catching 30 of 30 mutants and the top 28 of 30 and 19 of 20 in control logic,
with the same three survivors as release-2 (the centre-row mask of the west
window column, the odd bank's address select, ``out_at_7``). ``.ci/run`` on a clean
clone of commit fc2fd97, whose RTL differs only in a comment, passed again in
11:58.

Release-3
---------

The tile was built and signed off with ``make signoff-tile THREADS=8`` from an
empty build folder on commit ab4661f, whose tile inputs equal those of every
later commit here. It repeats release-2's figures::

  SIGNOFF PASS sre_tile: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults
  setup_slack_ns=0.013075 hold_slack_ns=0.003129 synth_cells=13323

The top was started with ``make top THREADS=8`` on commit e6ea725. Synthesis
gives 35,031 cells (34,787 in release-2). Placement and the tree took 9
minutes. The route stage's global route left 571 overflows after its first
pass and 593 after the third repair round (643 in full-top-12), and its timing
at SS with global-route parasitics was::

  setup wns -28.9 tns -39.0
  hold wns 12.7 tns 0.0

The worst path runs from ``u_orient_buffer/u_str_even_e/u_ram`` through an
OR2x2 and a BUFx3 of 160 ps each on long wires to ``u_orient_window``. Release-2
met setup at this point (full-top-12: +0.6 ps), and the ECO repairs such paths
on the routed database.

The port fixes put the reset synchronizer's output flop at the start of a
path to seven ports. At the same point, read with ``report_checks`` on
``7_groute.odb`` outside the flow, it is the worst startpoint to each of them::

  s_axis_tready    +57.0 ps   core_rst_n$_DFF_P_
  m_axis_tvalid    +76.8 ps   core_rst_n$_DFF_P_
  s_axil_awready  +292.7 ps   axil_rst_n_sync$_DFF_P_
  s_axil_rvalid   +349.0 ps   axil_rst_n_sync$_DFF_P_

The flop's clock arrives at 486.2 ps, 22 ps before the reference register of
the port budgets.

Detailed routing went from 26,691 violations to 41 at the 12th iteration and 2
at the 36th. Both were the wire and V2 via of net ``_15672_`` inside the
keep-out strip east of ``u_kernel_memory/u_ker_lo/u_ram``, at its south-east
corner::

  violation type: Short
    srcs: obstruction: ... net:_15672_
    bbox = (264.8880, 130.9920) - (264.9060, 131.0090) on Layer M3
  violation type: Cut Short
    srcs: obstruction: ... net:_15672_
    bbox = (264.8880, 130.9920) - (264.9060, 131.0040) on Layer V2

The net runs from an AO21 in the logic band under the memory (x = 260.9 um,
y = 128.3 um) to two cells in the channel east of it (x = 269.4 um,
y = 135.5 um), so it turns the memory's corner, where the strip (0.15 um
outside the pin edge, on M3, M5, M7 and V2 to V6) starts and the memory's
read-data pins crowd the tracks. The 43rd iteration, a stubborn-tiles one,
ran one thread for 25 minutes at 90% with the same two violations, and the run
was stopped, so the route stage's databases after global routing
(``7_groute.odb``) are the last it wrote. Runs repeat exactly at eight threads,
so a build of the same commit will meet the same corner.

Strips off (an experiment)
--------------------------

To see whether the strip itself held the router, a script outside the flow
loaded release-3's ``7_groute.odb``, removed the 96 strips along the memories'
pin edges (the tiles' 128 stayed) and ran the same detailed route at eight
threads (``release3/detailed_route_strips_off.txt``). It did no better: 33
violations from the 11th to the 16th iteration, where release-3 had 41 at the
12th and 12 at the 14th, then 505 and 126 in the next two. It was stopped in
its 19th iteration. Every one of the 33 at the 16th lies within x = 263.9 to
265.1 um and y = 131.2 to 135.1 um, the lowest 4 um of ``ker_lo``'s pin edge:
spacing and end-of-line rules between the memory's read-data nets, one of
them against the memory itself (``release3/route_drc_strips_off_16.txt``).

So the cause is the channel between the two kernel memories, not the strip.
``ker_lo`` (mirrored) and ``ker_hi`` face each other with their pin edges
across the 10 um gap at x = 264.8 to 274.8 um, so both memories' read, write
and address pins enter it. After the route stage's repairs it holds about
1,900 standard cells, 207 um2 in 495 um2 of channel: 1,004 unnamed logic
cells of the flattened top, 522 hold buffers, 73 repair buffers, the 171
``kmem_write_data`` flops of the merged word and 11 cells of the kernel port.
The kernel port's command now also holds the slot, the profile and the
direction, 53 flops whose outputs feed the merge, and only those 11 of its
cells sit in the channel. The hold buffers there end on the two memories'
write-data pins (123 ``wd_in`` pins of ``ker_lo`` and 124 of ``ker_hi``, the
rest in chains), so the hold repair of the ``kmem_write_data`` to ``wd_in``
paths fills the channel beside the pins. Release-2 routed the same channel
clean, and these runs do not say what changed there; its database is not at
hand to compare.

Not run on release-3: the ECO, the patch, the views, the top's sign-off and
the project's checks. The next build needs room in this channel first, for
example the merge and its flops placed below the memories rather than between
their pin edges; that has not been tried.

Release-4
---------

Release-4 is the layout of the mended RTL with room in that channel. The
kernel memories' 200 write-data registers (the ``kmem_write_data`` flops of
the merged word) drive both memories' ``wd_in`` pins through one inverter each,
and the memories' own clock gates put the memories' clock about 25 ps after
those registers' at SS. With the memories' 50 ps hold, release-3's tree left
the worst of these bits 17.6 ps short at FF before repair (read on its
``6_cts_ss.odb`` with placement parasitics), so hold repair put a chain on
almost every pin. Commit 21b70ad clocks these registers later instead: the
tree stage puts three buffers in front of each of the 13 copies of their
clock gate, so that they see the clock 40 ps after the memories by mean
arrival at SS (539.5 ps against 507.4 ps, ``release4/clock_tree.txt``). Their
data comes from the same memories' read data, which gains the delay for setup.
A first try of the tree alone with one buffer (registers 3 ps before the
memories at SS) moved the registers' early arrival at FF by only 12 ps, which by
that estimate leaves the worst bit about 5 ps short before repair; the 40 ps
margin comes from that. The estimate was not checked by a timing run.

The build: the tile build of release-3 (signed off again in the checkout of
21b70ad, with the same figures, ``release4/tile_signoff.txt``), the top's
stages from synthesis to placement as made from commit fc2fd97, whose
synthesized netlist equals e6ea725's, and ``make top THREADS=8`` of commit
21b70ad from the tree stage on. Make sees a changed ``flow/cts.tcl`` as an
input of the tile's tree stage too; the new step runs only where
``LATE_GATES`` is set, which the tile's settings do not set, so the tile's
stages were marked up to date with ``make -t`` rather than run again. This is
therefore not one build from an empty folder; such a build of 21b70ad has not
been run.

The kernel gap at the tree stage and at global route (counted on the
databases by a script outside the flow, ``release4/clock_tree.txt``):

==================  ============  ===========  ==============  ============
Run, stage          Cells         Area um2     Hold buffers    Other gaps
==================  ============  ===========  ==============  ============
release-3, GR       1,822         196.3        521             1,194-1,392
release-4, tree     1,371         162.3        48              1,141-1,332
release-4, GR       1,378         163.9        48              1,196-1,393
==================  ============  ===========  ==============  ============

FF hold repair after the tree added 2,925 cells (3,342 in release-3). Global
route left 585 overflows after its first pass and 623 after the third repair
round (release-3: 571 and 593; release-2: 611 and 643); its setup went from
-65.9 ps in the second round to -8.6 ps in the third and ended at +7.9 ps at
SS with hold +31.0 ps (``release4/global_route.txt``).

Detailed routing went from 26,030 violations to 39 at the 13th iteration, 4 at
the 20th and none at the 29th, in 52.7 minutes at eight threads
(``release4/detailed_route.txt``). The last violations stood where release-3's
did, at the south-east corner of ``ker_lo``: read-data nets of that memory,
whose 256 pins fill every M4 track of the lowest 12 um of its pin edge and
whose loads all sit in the logic band below it, so that all of them leave the
gap by its south mouth. Release-3 held 10 violations at its 20th iteration and
2 from its 36th.

The ECO then ran as in release-2. Its FF hold session found hold at +3.9 ps
and left +8.3 ps with 18 cells added or resized. Its main session, on the
extracted route-stage database at SS and FF, found setup at -14.2 ps over 54
endpoints and 472 slew misses, and repaired them with 461 buffers and 13 VT
swaps (setup +12.3 ps before its reroute). Its full reroute went from 27,154
violations to 4 at the 21st iteration and 2 from the 35th to the 42nd
(``release4/eco_detailed_route.txt``). The 43rd, a stubborn-tiles iteration,
ran on one thread for over 20 minutes, as release-3's 43rd had, and the run
was stopped there, so ``9_fill.odb`` is the last database it wrote. The ECO's
reroute wrote no report of its last violations, so their place is not known;
the route stage's last four all lay at the south-east corner of ``ker_lo``.
Not run on release-4: the end of the ECO, the patch, the views, the top's
sign-off and the project's checks.

Read-data nets at the south mouth (an experiment)
--------------------------------------------------

The route stage's global route (``congestion.rpt``) put 203 of its 584
overflows in gcells at x = 225 to 315 um and y = 115 to 140 um, that is at
the kernel pair's south end, most of them on horizontal layers just inside
``ker_lo``'s east edge over its lowest 7 um. The read-data pins (``rd_out``)
take every M4 track of the lowest 12.3 um of each memory's pin edge. Each
read net has three loads: a west and an east copy of the taps register
(``kset_west``, ``kset_east``) and the read-data select. On release-4's
global-route database, 489 of the 600 loads of ``ker_lo``'s read nets stand in
the logic band below the pair, 88 in the gap and 23 further west, and of
``ker_hi``'s 507 below and 93 in the gap. So nearly all 400 read nets leave
the gap by its south mouth, and those to registers west of the gap cross over
``ker_lo``'s corner on the layers above its M1 to M4 obstruction.

Turning ``ker_lo`` upside down (R180 in place of MY) puts its read-data pins
at the top of the gap, so that each memory's read data can leave by its own
mouth. The same netlist was placed again from the floorplan on with that
orientation and routed globally for congestion only (``flow/route_top.tcl``,
at four threads, outside the Makefile's rules), against the same global route
of release-4's placement (``release4/flip_global_route.txt``):

=======================  ==============  ==============  ==================
Placement                Overflow        Kernel pair     Setup, GR, ideal
=======================  ==============  ==============  ==================
release-4 (MY, R0)       1,316           445             -72.0 ps
``ker_lo`` at R180       962             120             -44.3 ps
=======================  ==============  ==============  ==================

The pictures ``release4/congestion_release4_place.png`` and
``release4/congestion_flip_place.png`` (``flow/congestion.py``, gcells over
capacity in orange and red, memories in blue) show the hot spot at the kernel
gap's south mouth gone, and a lighter spread in the north band above the class
and kernel memories. The kernel pair's overflow is now split between the north
end (79), the middle (37), where the write-data nets cross from one memory's
pins to the other's about 10 um higher, and the south end (4). Total negative
slack at that stage rose from -453 to -987 ps. The flow now uses this
floorplan (``FLIP_MEMORIES=u_ker_lo`` in the Makefile's top settings). It has
been judged at global route only: no clock tree, detailed route, ECO or
sign-off has been run with it.

The tree stage was then run on that placement too (``flow/cts.tcl`` and
``flow/hold_ff.tcl`` at four threads, outside the Makefile's rules,
``release4/flip_global_route.txt``): three buffers again in front of the merge
gate's copies (registers 550.2 ps against the memories' 514.7 ps), setup after
the tree +21.4 ps at SS, FF setup +214.3 ps, and FF hold from -26.6 ps to
+11.5 ps with 3,223 cells added, which stops short of that step's 15 ps
margin (release-4: +15.0 ps with 2,925 cells). The kernel gap then holds
1,391 cells with 67 hold buffers, the other gaps 1,073 to 1,312.

Last, the route stage's script up to its first global route (at eight
threads, outside the Makefile's rules) ran on that tree-stage database: 332
overflows against release-4's 585 at the same point (release-3: 571,
release-2: 611), 40 of them at the kernel pair against 203, with setup at
-121.0 ps (TNS -7,056.8 ps) at SS before any repair. Release-4 wrote no setup
figure at that point, so that one has nothing to compare with; the route
stage's repair rounds follow it.
