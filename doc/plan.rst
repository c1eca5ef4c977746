Southport-SRE specification
===========================

Southport-SRE renders the expected image of one sensor channel of the mask
inspector. It sits between the coverage rasterizer and the die-to-database
comparator. Each beat brings sixteen 8-bit coverage pixels of a 2,048-pixel
swath row, and each output beat carries the sixteen 12-bit intensities of the
same pixels three rows earlier. An intensity is the 3x3 blur of coverage plus
the profiles that nearby edge pixels scatter along their edge normals.

The block is built on ASAP7 at 1.1 GHz as sixteen hardened tiles (``sre_tile``,
one per pixel lane, instances ``u_tile_0`` to ``u_tile_15``) under a top
(``sre_top``). The top holds the twelve SRAMs, the AXI4-Lite registers, the row
sequencing, the stall and the broadcast to the tiles. The ports and registers
are specified in the interface document (Southport-SRE interface), which this
document does not repeat.

Pixels and swaths
-----------------

A swath is a run of rows of 2,048 pixels. Row y arrives as 128 beats, and beat
s (the segment) carries pixels x = 16s to 16s+15, lane i in bits
``8i+7:8i``. The output uses the same order with 12 bits a lane. Coordinates
grow to the east (x) and towards later rows (y). Pixels outside the swath
(x < 0, x > 2047, y < 0 or past the swath's last row) have coverage 0 and are
never edges.

Classification
~~~~~~~~~~~~~~

The tile of lane i classifies one pixel from its 3x3 coverage window
c(dx, dy), dx and dy from -1 to 1::

   gx = c(+1,-1) + 2 c(+1,0) + c(+1,+1) - c(-1,-1) - 2 c(-1,0) - c(-1,+1)
   gy = c(-1,+1) + 2 c(0,+1) + c(+1,+1) - c(-1,-1) - 2 c(0,-1) - c(+1,-1)
   strength = (|gx| + |gy|) >> 3

The centre c(0, 0) has no weight, so the tile receives only the eight
neighbours.

gx and gy fit 11 bits signed and the strength fits 8 bits. The class is the
octant of the gradient direction, 0 for +x and counting in 45 degree steps
towards +y. With a = |gx| and b = |gy|, and 53/128 standing for tan 22.5
degrees:

=====================================  ==========================================
Condition                              Class
=====================================  ==========================================
128 b <= 53 a                          0 if gx >= 0, else 4
otherwise, 128 a <= 53 b               2 if gy > 0, else 6
otherwise                              1 (gx > 0, gy > 0), 3 (gx < 0, gy > 0),
                                       5 (gx < 0, gy < 0), 7 (gx > 0, gy < 0)
=====================================  ==========================================

A flat window (gx = gy = 0) therefore has class 0 and strength 0. A pixel is an
edge when it lies inside the swath and its strength is at least ``THRESH``.
The unit step n(c) of class c, as (dx, dy), is (+1,0), (+1,+1), (0,+1),
(-1,+1), (-1,0), (-1,-1), (0,-1) and (+1,-1) for classes 0 to 7.

Rendering
~~~~~~~~~

The sum S of an output pixel p = (x, y) is exact, with 8 fractional bits::

   S = sum over d in the 3x3 window of  cov(p + d) * BLUR[3 (dy+1) + (dx+1)]
     + sum over taps t and classes c of  s(q) * P[k][c][t],  q = p - t n(c)

where the second term counts only pixels q that are edges of class c, s(q) is
the strength of q, and P[k][c][t] is tap t of class c in kernel set
k = x >> 5 (the slit position of the output pixel, so the set changes every
second segment). ``BLUR0`` to ``BLUR8`` and the taps are signed 10-bit values
with 8 fractional bits. The intensity is::

   I = min(4095, max(0, floor((S + 8) / 16)))

so 4 fractional bits are kept, and the sum is rounded half up and saturated
once. |S| stays below 2^22: nine blur products and at most seventeen scatter
products, each below 255 x 512 in size, add up to at most 3,394,560.

``PROFILE_TAPS`` (T, 3 to 5) sets the taps in use, t from -floor((T-1)/2) to
ceil((T-1)/2). The kernel memory always stores five taps, t = -2 to +2. With
five taps the scatter reaches seventeen positions of the 5x5 window, the centre
and one and two steps along each of the eight directions. We number them as the
tile's ``rwin_orient`` port does:

==================  ====================  =======================================
Position            Offset q - p          Taps that can reach p
==================  ====================  =======================================
0                   (0, 0)                class of q, tap 0 (one of eight)
1 + 8 (m-1) + u     m n(u), m = 1 or 2    class u with tap -m, class u+4 (mod 8)
                                          with tap +m, nothing for other classes
==================  ====================  =======================================

A tap outside the range in use adds nothing. At T = 3 only positions 0 to 8
exist. At T = 4 all seventeen do, and the two-step positions each keep one tap.

Example: the edge pixel q = (100, 7) of class 1 and strength 40 adds
40 P[3][1][0] to (100, 7), 40 P[3][1][1] to (101, 8) (q = p - n(1)), and
40 P[3][1][-1] to (99, 6).

The 9 + 17 products are summed in one tree. Each product of an unsigned
(coverage or strength) and a signed operand is formed as Baugh-Wooley partial
products, all rows go into a single Dadda column-compression tree with the
sign corrections of all products folded into one constant row, and a parallel
prefix adder closes it. This follows "Faster and Energy-Efficient Signed
Multipliers" (Ramkumar and Kittur, VLSI Design, 2013), sections 2 and 3. The
tree is pipelined for the clock.

Framing
-------

The engine frames on TUSER (first beat of a swath) and TLAST (last beat of each
row), on both streams. ``ROWS`` of the configuration in use gives the number of
rows of a swath. The input framer runs ahead of the input FIFO, so the FIFO only
ever holds beats of whole rows of a swath, in order.

============================================  ==================================  ===================
Input                                         Action                              Sticky bit
============================================  ==================================  ===================
beat without TUSER outside a swath            discarded                           ``ERR_NO_TUSER``
TLAST before the 128th beat of a row          row padded with zero coverage       ``ERR_SHORT_ROW``
no TLAST on the 128th beat of a row           following beats discarded up to     ``ERR_LONG_ROW``
                                              and including the next TLAST
TUSER inside a swath                          the row in progress is padded to    ``ERR_EARLY_TUSER``
                                              128 beats, the swath ends there,
                                              and the beat starts the next swath
============================================  ==================================  ===================

A swath is complete after ``ROWS`` rows (a value of 0 counts as 65,536). Its
last row is then the one that the count, or an early TUSER, ended. While the
framer pads a row, ``s_axis_tready`` is low. A beat that carries TUSER and TLAST
together starts a swath whose first row is one beat long, and that row is padded.
A TUSER beat that arrives while the framer discards the tail of a long row is
taken as the start of the next swath, and sets ``ERR_EARLY_TUSER`` only if the
swath was not complete. Beats discarded from a long row's tail set only
``ERR_LONG_ROW``, which is raised by the 128th beat itself. A TUSER at a row
boundary ends the swath with its complete rows and pads nothing. Beats are
counted from 0 within a row.

Example: with ``ROWS`` = 100, a TUSER on beat 3 of row 10 pads row 10 with 125
zero beats, ends the swath after eleven rows (0 to 10) and starts the next swath
with that beat. Rows 11 and later of the first swath do not exist, so nothing of
the second swath reaches the first swath's output, and row 10 is rendered with
zero coverage beyond beat 3.

Every output row has 128 beats, TUSER on the first beat of each swath and TLAST
on the last beat of each row. The output holds exactly the rows that the framer
delivered for each swath, in order.

Pipeline and row sequencing
---------------------------

Every top stage and every tile stage is a register clocked through a clock gate
whose enable is an advance. One advance decision is made each cycle, and all
pipeline registers of the block step together on it, so the pipeline is a pure
function of the sequence of advances. An advance takes one column into the
pipeline: a beat from the input FIFO while a swath runs, or a flush column while
the engine flushes. Columns always come in whole rows of 128 and carry the swath
tag, a valid flag for their row and the first-row flag. The segment of a column
is counted from the advances.

Input row r at segment s lets the tiles classify row r-1 at segment s-1 and
render row r-3 at segment s-2. Output therefore lags input by three rows and two
segments of data, plus D advances of pipeline depth. The lag crosses row ends
and swath ends with no bubble.

Stages
~~~~~~

=========================  =========  ================================================================
Stage                      Where      What
=========================  =========  ================================================================
Input                      top, west  two-beat input register, framer, 8-beat input FIFO,
                                      ``s_axis_tready`` from flops (its own and the synchronized
                                      reset), with no path from an input
Coverage line buffer       top        read the bank of the segment's parity, write the shifted word
                                      (newest row in, oldest out) one advance later
Gradient window            top, tile  3x3 coverage of rows r-2 to r registered in the spine, the eight
                                      neighbours of its centre registered again in the tile
Classify                   tile       Sobel, strength and octant
Orientation line buffer    top        class and strength of row r-1 collected from the tiles, written
                                      with the same read-then-write scheme
Render window              top, tile  3x3 coverage, the seventeen class and strength positions after
                                      the edge test, the kernel set of the slit position and the
                                      swath's blur coefficients
Render                     tile       tap selection, partial products, compression tree, final adder,
                                      rounding
Output                     top, east  collection of the sixteen intensities, 8-beat output FIFO
=========================  =========  ================================================================

Row history and masks
~~~~~~~~~~~~~~~~~~~~~

Every row of columns carries a record of its swath: valid, the swath tag and the
first-row flag. Flush rows are not valid. When a window is formed, a row whose
record is not valid or whose tag differs from that of the centre row is forced
to zero coverage and zero strength, and so are pixels beyond the row ends. The
edge test (strength at least ``THRESH`` of the centre row's swath) is applied in
the top when the render window is formed, and a masked position also gets
class 0. What the line buffers held before a swath, after a reset or a scan
shift, therefore never reaches an output, and one swath never sees the rows of
its neighbours.

Swath tags and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The swath tag counts swaths modulo 5. When the framer accepts the first beat of
a swath, it copies ``THRESH`` and ``BLUR0`` to ``BLUR8`` of the configuration
snapshot into the shadow set of the new tag and keeps ``ROWS`` for itself. The
render window takes the set of its centre row's tag. Five sets are enough: the
render window of a row is formed less than two rows of input after its row
arrives behind three more rows, and with one-row swaths at most five swaths have
rows between the input FIFO and the render window.

Example: one-row swaths A to F back to back. A's row is rendered while D's row
is entering and E's first beats are in the FIFO. F, which reuses A's set, starts
at least one row after A's last render window.

Back-pressure and the advance decision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision is made in the top from a registered ``m_axis_tready``, the beats
in the input FIFO that no earlier decision has taken, the flush state and the
space in the output FIFO. Copies of it are registered in the spine next to each
group of stages. Each copy drives the clock-gate enables of its top stages and,
through the tile's ``adv`` port, the clock gates inside the tiles directly.
Every pipeline register therefore sees the same decision in the same cycle. No
register may be added to the decision path.

Freeze rule. If ``m_axis_tready`` is low and ``m_axis_tvalid`` is high at a
rising edge e, no pipeline register is clocked at the edge e+2, the third edge
counted from e. The path is the registered tready, the registered decision copy
and the gated edge. The advances already decided put at most two beats into the
output FIFO after it stops popping. An advance also needs room: it is decided
only while the output FIFO's level plus the advance already decided is below 8.

Starving output. While the output FIFO is empty, tready does not hold the
engine, so it keeps advancing until a beat enters the FIFO and tvalid rises. An
AXI4-Stream receiver may wait for TVALID before it asserts TREADY, and the
engine would otherwise wait for tready for ever.

``s_axis_tready`` comes from flops (its own and the synchronized reset), with no
path from an input. It is high when the framer can take a beat at the next edge
(the input FIFO keeps a free entry, the framer is not padding or holding a beat,
the core domain is not in reset and no kernel access is running), a swath is in
progress or ``ENABLE`` is set, and the input register has room. No
beat is lost or repeated, and with tready held high and swaths back to back,
both streams carry sixteen pixels every cycle.

An accepted beat first goes into a two-beat input register, together with the
configuration snapshot (``ROWS``, ``THRESH``, ``BLUR0`` to ``BLUR8``) of its
acceptance edge, and the framer takes it from there one edge later at the
earliest. The port therefore reaches only that register and the count behind
``s_axis_tready``, and the framer, the FIFO's clock-gate enables and the kernel
interlock work from flops. The register costs one cycle of latency and no
throughput: at full rate it holds one beat, and the second slot takes the beat
that arrives in the cycle after the framer stops. The framer takes every staged
beat, whatever ``ENABLE`` does later. While ``ENABLE`` is clear the register
takes one beat at a time, so that the framer has seen every earlier beat
before tready is decided and no beat is accepted past the end of the running
swath, or past the discarded tail of its last row if that row is long. A TUSER
beat accepted meanwhile, whether it ends the swath early or falls in that tail,
starts a swath of its own, which also runs to its end. Each swath still uses the
snapshot of the edge at which its first beat was accepted.

Flush and idle
~~~~~~~~~~~~~~

When a decision takes the last beat of a swath and the next swath's first beat
is already in the input FIFO, the engine goes straight on, and the new swath's
rows push the old swath's last rows out. Otherwise it flushes: it advances with
flush columns, whole rows of them, while the framer may accept beats. At the end
of each flush row, a waiting swath starts at once. After four flush rows, the
last beat of the old swath is in the output FIFO (three rows of lag plus 2 + D
columns, with 2 + D below 128), and the engine is idle. The engine is idle
after a reset as well. ``STATUS.BUSY`` is low only while the engine is idle.

Kernel memory access and the engine meet only while it is idle. An access
starts at the core edge after its ``KCMD`` write is accepted. If at that edge
the engine is busy, the core domain is in reset or a beat is in the input
register, even one that will be discarded, the access gets SLVERR and changes
nothing. While an access runs, ``s_axis_tready`` is low. If a
first beat is accepted at the edge at which an access starts, the access is
carried out and the beat waits in the input register until it ends, so the
kernel port never sees ``s_axis`` itself.

Resets
------

=================  ==================================================  ==================================
Reset              What it clears                                      Minimum length
=================  ==================================================  ==================================
``rst_n``          core domain: framer, sequencer, row records,        low for 8 rising edges of ``clk``
                   valid tags, input and output FIFOs, sticky errors,
                   the kernel access in progress
``axil_rst_n``     AXI4-Lite slave, all registers, the configuration   low for 8 rising edges of
                   snapshot                                            ``axil_clk`` (16 of ``clk``)
=================  ==================================================  ==================================

Both resets are asynchronous inputs. Each is taken through a two-flop
synchronizer into its own domain and used as a synchronous reset, so every flop
can be a scan flop. The clock gates of every top pipeline stage are forced open
while the core domain is in reset, because a frozen stage would otherwise see no
edge and keep its valid tags.

While the core domain is in reset, ``s_axis_tready`` and ``m_axis_tvalid`` are
low and kernel accesses get SLVERR. After ``rst_n`` alone the configuration
snapshot and the kernel memory are kept, and the framer waits for a TUSER.
While the AXI4-Lite domain is in reset, no AXI4-Lite channel accepts a
transfer. After ``axil_rst_n`` alone, a swath in flight keeps its shadow set and
runs to its end, and the engine then stops because ``ENABLE`` reads 0.

The clock divider is never reset, so neither reset stops ``axil_clk``. Its
phase after power-up is arbitrary and is reported on ``axil_phase``.

Memories
--------

The twelve SRAMs are ``fakeram7_64x256`` (64 words of 256 bits, single port, no
write mask), each behind the wrapper ``sre_sram``. A line-buffer word holds four
rows of one segment, and segment s uses the bank s[0] at address s[6:1].
Consecutive segments alternate banks, so each bank sees one read and one write
every two advances. The read happens at one advance and the write of the shifted
word at the next, straight from the read data.

The macro's read data is defined only from a read edge to its next edge, so
``sre_sram`` gates the macro's clock with the stage's enable. The macro sees an
edge only for a read or a write, and never while the pipeline is frozen. The
project's model of the macro scrambles ``rd_out`` after any edge that is not a
read, so a design that relies on held data fails in simulation.

================================================  ==========================================================
Instances                                         Word contents
================================================  ==========================================================
``cov_even_w``, ``cov_odd_w``                     coverage, 4 rows x lanes 0-3 and 12-15 x 8 bits
``cov_even_e``, ``cov_odd_e``                     coverage, 4 rows x lanes 4-11 x 8 bits
``str_even_w``, ``str_odd_w``                     strength, 4 rows x lanes 0-3 and 12-15 x 8 bits
``str_even_e``, ``str_odd_e``                     strength, 4 rows x lanes 4-11 x 8 bits
``cls_even``, ``cls_odd``                         class, 4 rows x 16 lanes x 3 bits (192 bits used)
``ker_lo``, ``ker_hi``                            one kernel set a word, classes 0-3 and 4-7
================================================  ==========================================================

A kernel word holds class c (modulo 4) in bits ``50c+49:50c``, with tap t in
bits ``10(t+2)+9 : 10(t+2)`` of that field. Bits 255 to 200 are written as 0.
Coverage and strength are grouped by die half so that each memory feeds only
the tiles above and below it.

Partitions
----------

``sre_tile`` has no state that outlives a pixel and no reset. Every tile port is
registered inside the tile, except ``adv`` (the clock-gate enable), so a
top-to-tile transfer takes one full cycle. Its ports are listed in the interface
document.

Each tile output leaves through a BUFx6f, because the top's wires to the spine
load it with up to about 30 fF. The top's constraints set the 320 ps slew limit
on the whole design, and the repairs keep every edge into a tile within it.

Within that limit a slow edge still costs time at the tile's first buffer. In
run full-top-8 a 181 ps edge at ``u_tile_15/rwin_blur[38]`` made that buffer
about 100 ps slower than at zero slew, and flat timing missed setup by 49.9 ps
where the top, with a model of scalar constraints, saw +1.2 ps. The views are
therefore written once for each input transition of 5, 50, 100, 200 and 320 ps,
and every setup and hold constraint of a data input becomes a table over the
transition at that pin (``flow/views.tcl``). On the same database the top then
reads -41.3 ps at that pin. Flat timing of the routed hierarchy checks the
rest.

Clocks and modes
----------------

The core clock ``clk`` has a period of 909 ps. ``axil_clk`` (1,818 ps) is made
in the top by a clock gate that passes every second core pulse, enabled by a
free-running toggle flop. It is a generated clock of ``clk``, so transfers
between the two domains are ordinary synchronous paths with no exception.
``axil_phase`` gives its phase at the boundary. The two modes are ``func`` and
``shift`` (scan shift, ``clk`` at 10 ns, ``scan_en`` high). In ``shift`` every
clock gate passes every pulse through its test enable, so every flop sees
``clk``. The shift constraints hold ``scan_en`` high on the scan flops' SE pins
and not at the port, because the timer stops the clock of a gate whose test
enable is held constant and would leave every gated register untimed. They name
the divider's output ``axil_clk``, at the period of ``clk``, so that the
AXI4-Lite ports count from the mean arrival of their own registers in both
modes. Those registers sit behind the divider's gate, about 50 ps later than the
core's mean.

Clock gates (``sre_clock_gate`` around ``ICGx1_ASAP7_75t_R``), SRAMs
(``sre_sram``) and synchronizers (``sre_sync``) sit behind wrappers. Scan is
muxed-D with the kit's scan flops, inserted after synthesis by the project's
own scripts. Each tile has one chain, and top chain k runs through ``u_tile_k``
and then through the top's flops nearest that tile.

Clock trees
~~~~~~~~~~~

Both levels build their own clock tree instead of the tool's. After global
placement every clock gate is cloned so that each clone (an LVT ``ICGx4``)
clocks at most 16 nearby flops, and the top splits again any group wider than
20 um. The clones then sit at the bottom of a tree of equal fanout: each level
groups its sinks by halving along the longer side, puts a buffer at the centre
of each group, and repeats up to one root. Every register is thus the same
number of cells from the clock pin. The tool's tree builder had instead padded
the ranks of a few flops with delay buffers to match the deep trees under the
large ranks, which gave 85 ps of spread in the tile.

In the tile the levels are BUFx24, BUFx16f and BUFx8 above the clones. The
gates of the input registers (rank 0) hang one level up, so these registers see
the clock about 35 ps early at SS. Their hold check counts from the mean clock
arrival with no delay outside, and the early clock meets it without a chain of
hold buffers on every input. After routing, insertion from the clock pin is
120 to 188 ps at SS (mean 153 ps) and 71 to 111 ps at FF.

The tile's ``adv`` pin enables all of its 138 clone gates and arrives 600 ps
into the cycle, so its fan-out is built the same way at placement: the gates
are grouped by location, 12 at most, with a BUFx12f at the centre of each group
under the pin's buffer. Left to the resizer, the fan-out had grown three
buffers deep in one placement and five in another, and the deep one missed the
gates' setup by 22 ps.

The top has one tap in the spine for each column of two tiles. The memory row
fills the spine's centre except for the six pin gaps, so each tap stands, fixed
on the row, in the gap nearest its column, at the spine's centre line: its wires
to the north and the south tile are then equally long. A tap drives a BUFx12f
next to each of its two tile clock pins, which gives the tile a sharp edge
(about 13 ps at SS), and two local trees over the spine's gates nearest that
column, one in the logic band above the memory row and one below. A single tree
over both bands had its top net cross the memory row, and the router ran one of
its branches through the north band and back south over a memory, about 140 um
for 48 um of distance. In run full-top-6 that branch arrived 48 ps after its
sibling at FF and set the worst hold path. A binary trunk joins the eight taps;
its buffers stand in the logic band above the memory row, midway between what
they drive, and its wires run unrepeated up to 120 um. Buffers carry the clock
from the north-edge pin down the channel to the trunk. Elsewhere a branch longer
than 60 um gets a repeater halfway. Ungated spine flops get a buffer in place of a gate, so they sit as
deep as the gated ones. The spine registers of each column and band are then
delayed by whole buffers behind the tap until their mean arrival equals the
tiles' pin arrival plus the tile's mean insertion, so that top-to-tile
transfers see no skew from the tile's own tree.

The kernel memories' 200 write-data registers drive both memories' data pins
with only an inverter between, and the memories' clock comes through their own
gates, 25 ps after those registers' at SS. Against the memories' 50 ps hold,
every bit then needed a chain of hold buffers in the 10 um pin gap that the two
memories face: 521 of the gap's 1,822 cells at release-3's global route, where
the other gaps held 20 to 97, and that run's detailed route did not finish at
the gap's south end. The tree stage therefore puts two buffers in front of each
copy of the merge gate that clocks these registers, so that they see the clock
about 16 ps after the memories by mean arrival at SS (531.0 against 514.7 ps on
the placement of release-5's netlist). Their data comes from the same memories'
read data, which gains the delay for setup. The gap then holds 1,476 cells after
the tree, 162 of them hold buffers. These registers are the latest in the top,
and the 600 ps insertion cap limits their delay. Three buffers, as in release-5,
left 67 hold buffers in the gap but put the registers at up to 600.8 ps in flat
timing at SS.

Before, the taps stood where the legalizer had moved them: four of the eight
off their columns or above the memory row. On the placement of run full-top-6,
that tree put the tile pins at 342.5 to 369.0 ps (placement parasitics, SS)
with edges of 32 to 90 ps; this one puts them at 321.5 to 332.9 ps with edges
of 13 to 14 ps.

The tree meets the specification's caps but not two of the plan's budgets.
In release-2 the tile pins see the clock 341.8 to 365.2 ps after the port at
SS (late, derated), against 250 ps. Each of the seven buffers from the port
to a tile pin takes 35 to 50 ps at SS with its wire. With five buffers, one
down the channel and two trunk levels, the pins came to 291.9 to 302.3 ps on
the placement estimate (run record "Clock trunk against the plan's budget").
The tile's
own spread is 59.4 ps against 30 ps, because of its early input rank. The
latest flop then sees the clock at 552.7 ps against the 600 ps cap, and the
flops of the tiles spread by 83.0 ps against 100 ps.

The repair stages of the tile load SS and FF together. The top's repairs load SS
alone, because with several corners in one session the divided clock's
latency up to its gate comes from the other corner. After the tree, one
session with FF alone repairs hold with a 15 ps margin. The route stage's setup
repair at SS took some of that margin back on the paths between ``clk`` and
``axil_clk`` (FF hold -3.8 ps in run full-top-7), so the routed ECO starts
with a session of its own at FF alone, with every clock timed, that repairs hold
with an 8 ps margin on the extracted parasitics. The main ECO session (SS and FF
together) then leaves ``axil_clk`` out and routes the whole level again. Both
sessions time the nets that their repairs add with placement estimates and
every other net with the extracted SPEF. Before, the new nets had no wire at
all, and a path through two new slew buffers on a long net came back from the
reroute at -85.8 ps.

The ECO's setup repair removes no buffer. Over a tile only M7 is free, and it
runs north to south, so a net between the channels on either side of a tile
has to detour through the spine. In run full-top-8 the repair removed two
placement buffers in such channels, joined a spine net to a net that crossed
``u_tile_13`` (and another one at ``u_tile_10``), and the reroute left 45 shorts
through the two tiles. The reroute gets up to 64 iterations, as the route stage
does.

The main session takes every signal wire off before its repairs, since it
routes them all again anyway. With every net wired, ``repair_timing`` selects
detailed-routing parasitics and registers the global router's callback while
the router holds no routes, and OpenROAD 26Q2 then stopped with a segmentation
fault in the first resizing move on a tile. The ECO and the timing reports of a
routed database read the parasitics, then the SDC, then the parasitics again,
as sign-off does: the port budgets count from the register nearest the mean clock
arrival when the SDC is read, and with the SDC read first the tile's report
gave +0.7 ps where sign-off's output check gave -7.7 ps.

The tiles' abstracts obstruct M1 to M6 up to their outline. The detailed router
put vias on the last track before a tile's side edge, and their enclosures stood
closer to the abstract than the spacing rule allows (five such violations in run
full-top-7). The route stage therefore keeps the vertical layers and the vias
out of a 0.15 um strip outside every macro's side edges, and the horizontal
layers and the vias out of one outside its north and south edges. Wires still
reach the edge pins on their own layer. The strips guide the router only. The
detailed router reports spacing to them, and shorts with them, as violations
(21 at its 16th iteration in run full-top-8, none against an abstract or another
net). The ECO does not count those, and the final database and the GDS go
without the strips.

Along an edge without signal pins a strip guides no wire. The memories' pins are
all on one side edge, and their lowest read-data pin lies 0.048 um above the
south edge, so a wire to it stood against the south strip (23 of the ECO's
violations in run full-top-8). The ECO therefore removes every strip along a
macro edge that no signal pin is nearest to before it routes again.

The full reroute gives each net a layer without regard to its resistance, and
it routes the clock nets again too. In run full-top-12 four nets into the tiles
(three kernel-tap nets and one window net, 110 to 134 um across) that the route
stage had put mostly on M4 to M6 came back with up to 135 um of wire on M2 and
M3, and edges of up to 430 ps against the 320 ps limit. The top's
ECO is therefore followed by a patch of the routed database
(``flow/eco_patch.tcl``). It times every net with the extracted parasitics of
its final route, repairs slew and load without margin, swaps threshold voltages
on setup misses and repairs hold, and then routes again only the nets of
changed cells, which keep their footprint when only their threshold voltage
changes. A first patch loads SS and FF and leaves ``axil_clk`` out, as the main
ECO session does, and a second one repairs hold at FF alone with every clock.
The detailed router can stop on a pin without an access point (DRT-1231) on a
net that the patch did not route again. On full-top-12's database the first
patch stopped on two scan-enable pins in turn, and routed 28 nets with no
violation at its third attempt. Both nets kept a wire that ended, without
extension, on the flop's M2 rail for SE exactly on a gcell edge, where the
ECO's router had split it between two workers. The rail runs about 30 nm past
its outermost access point, so the worker on that side of the edge held the
wire's end and no access point. The patch therefore also routes again every
kept net whose wire ends so on a cell pin (nine nets in run patch-trial-b, which
routed clean at its first attempt). A patch that still stops runs again with
the nets of the failing pins routed as well, up to three times.

The resizer judges the wires that it would build from their estimate, so it
leaves a routed net whose detours alone break the limit. Five kernel-tap nets
of full-top-13, each from one buffer to two or three tiles, read 330 to 360 ps
on their routed wires and about 160 ps on the estimate. After
``repair_design`` the patch therefore reads the pins still over the limit and
gives each such net a BUFx12f halfway between its driver and its failing
loads. The new buffer takes every load that is nearer to it than to the
driver.

The block's timing view is optimistic on some paths into the tile: flat timing
read one of them 6.4 ps worse than the top did with the view. The first patch
therefore times every path captured in a tile with a setup uncertainty of 37
ps, 10 ps over the specification's, while it repairs and swaps threshold
voltages. The main ECO session does not, so that the flow is the one that
built run full-top-13.

The port budgets count from the register nearest the mean clock arrival. In
flat timing the tiles' flops join the mean, and in full-top-13 the chosen
register was 12.4 ps earlier than the top's own, which took an output port
path from +9.9 ps at the top to -2.5 ps flat. The first patch therefore swaps
RVT cells to LVT on every output-port path with less than 20 ps of setup slack.

Scan
~~~~

Every flop becomes an ``SDFH`` scan flop after synthesis. The chains are stitched
by location after global placement: the tile's one chain runs through its flops
in a serpentine of 5 um columns. Top chain k enters ``u_tile_k`` at
``scan_in[k]``, leaves it at the tile's ``scan_out`` and runs on through the
spine's flops nearest that tile (those on ``axil_clk`` first) to ``scan_out[k]``.
The tiles' scan pins thus keep the nets of the synthesized netlist, renamed
``u_tile_k_scan_out`` so that no net carries a port's name. A
transparent-low lockup latch on the launching flop's clock sits wherever a top
chain changes clock domain. A synchronizer's first stage is always followed by
its second.

The last flop of a top chain drives ``scan_out[k]`` and so counts as a port
register, whose clock arrival must lie within 5% of the period (45.5 ps) of
the port registers' mean. Once the tree is built, that flop trades places in
its chain with the flop whose arrival is nearest the mean of the registers on
``clk`` (``flow/chain_ends.tcl``). Only scan connections move. Where a buffer on
the way to the port also feeds functional loads, the chain is rewired after
that buffer, and the flop just before the last one is never chosen.

Pipeline depth
--------------

The spine takes 14 advances from the input stage register (the column that an
advance took from the input FIFO) to the output register, and the push into
the output FIFO is one more, so D = 15. The tile's classification takes 3
register stages from its pins to ``cls_out`` and rendering takes 5.

=====  ====================================================================
Step   What happens to the column taken at advance j, at advance j + step
=====  ====================================================================
1      coverage bank of the segment's parity read, the new row staged
2      that bank written with the shifted word, gradient rows r-2 to r staged
3-4    gradient window complete in the spine, tile input register loaded
6      ``cls_out`` valid, orientation banks read, THRESH and blur of the
       render row's set loaded
7      orientation banks written, masked orientation window and kernel set
       read
8      render window complete (coverage, orientation, kernel set, blur)
9      tile render input register loaded
13     ``pix_out`` valid
14     output register loaded with the row record of row r-3
=====  ====================================================================

The sequencer decides between a flush and the next swath at the first decision
of the row after a swath's last beat, which gives the next swath's first beat
one more cycle to arrive. At full rate the input FIFO holds two beats, one of
them not yet taken. The first swath after a reset gets tag 1.

The output FIFO is a port register followed by a ring of seven entries, so
``m_axis_tready`` reaches only the pointers and clock-gate enables. Under the
freeze rule its level never exceeds 3.

Floorplan
---------

The die has a horizontal spine with eight tiles north of it (lanes 0 to 7
from west to east) and eight south (lanes 15 to 8, mirrored about the x axis),
so every tile's pin edge faces the spine, lane 7 faces lane 8 and lane 0 faces
lane 15. Channels between tiles are 10 um. The spine holds the twelve SRAMs in
one row, in pairs whose pin edges face a shared 10 um gap: the west-half
memories under the west tiles, class and kernel memories at the centre, the
east-half memories under the east tiles. The west kernel memory stands upside
down, so that its read-data pins, the lowest quarter of a memory's pin edge,
sit at the north end of the kernel gap and the east one's at the south end:
the 400 read nets of the two end on registers in the logic bands, and with
both memories upright they all left the gap by its south mouth, where a third
of the top's global-route overflow gathered. Logic bands of about 16 um run above
and below the SRAMs. Coverage pins are on the west edge at the spine, intensity
pins on the east edge, and AXI4-Lite, ``clk``, resets, ``axil_phase`` and
``scan_en`` on the north edge in the channel between lanes 3 and 4. The pins of
chain k (``scan_in[k]``, ``scan_out[k]``) sit in the channel east of its tile's
column, on the north edge for lanes 0 to 7 and on the south edge for lanes 8 to
15, next to the tile where the chain starts and the spine flops where it ends. The memories' pin gaps
are open to placement, so the logic at the memory pins sits in the gap and not
in the logic bands, whose east-west tracks carry the kernel broadcast. The tiles
use M1 to M6.
The top routes up to M7, and M8 and M9 carry power. No supply strap runs on M6
over the spine, which keeps M6 for the east-west buses.

Sizes
~~~~~

The outline comes from the tile's first full pass, on the tile's final RTL
(commit 9e725df). RTL freeze of the whole design is declared at commit 4b1bd4d,
after the top's input register, output ring, window masks and kernel interlock
changes, none of which touched the tile. Two things fix the outline. Across the spine, eight
tiles and their channels must span the row of twelve memories, six pairs of
33.25 um macros around 10 um pin gaps, which needs at least 461.2 um. A tile
46.656 um wide (864 sites, a whole number of the top's 0.432 um placement grid)
gives a column pitch of 56.592 um, 9.936 um channels and a die 462.672 um wide.
The tile's height then comes from 58% utilization of its cell area after the
first full pass (clock tree, hold buffers and every repair included), 2,360 um2
in run full-tile-1. With 44.442 um of core width that is 340 rows, a core of
44.442 x 91.800 um and a tile of 46.656 x 93.960 um. For comparison, the tile
synthesizes to 13,323 cells on 2,007 um2, so the synthesized cells fill 49% of
the core, and the rest is left for the clock tree, the scan and hold buffers,
and repair.

The die is then two tile rows, a 79 um spine (46.8 um memories and two logic
bands) and four gaps of about 10 um tall, rounded up to the 2.16 um row grid:
462.672 x 311.040 um, 1.49:1.

Every tile pin sits on the south edge, which faces the spine: the 400 kernel
taps on M5 and the other 440 signal pins on M3, split evenly either side of the
clock pin. The spine's nets then reach each tile straight from below. With the
kernel taps and blur coefficients partly at the south ends of the side edges,
the top's nets to them ran over the tiles from one channel to the next, and
global route in run full-top-10 missed setup by 109.5 ps on the slow edges
that they gave at the tile pins. With the tile's own windows there instead
(run full-top-11), global route overflowed 2,053 times, mostly in the tile
cells beside those pins. The south edge holds them all at 0.1 um spacing, every
pin at least two tracks from the next.

Power
~~~~~

Tiles have M1 and M2 rails and M5 and M6 straps, with supply pins on M6. The
top adds M5 straps over the spine that reach the SRAMs' M4 pins, M7 straps
that land on the tiles' M6 pins, and M8 and M9 straps. The 3% static drop is
shared as 1% in the tile and 2% in the top, with 2 mW for each SRAM.

In the spine, current from the cells and the memories climbs M5 straps
0.12 um wide to the M8 straps. With M8 at a 21.6 um pitch and M9 straps 1.6 um
wide, run full-top-2 dropped 18.4 mV (2.63%) at the memories' pin gaps. Setting
each layer's resistance near zero in turn, on that database and with sign-off's
own drop script, showed the drop spread over M9 (5.8 mV), M5 (5.3 mV), the
M5-to-M8 via stacks (3.9 mV) and M1 to M4 (3.7 mV). M8 now runs at 10.8 um,
which halves the M5 runs and doubles the stacks, and M9 straps are 3.2 um wide.
The same grid regenerated on that database dropped 11.1 mV (1.59%). The
M5-to-M8 stacks keep two rows of cuts, so each landing blocks only two M6
tracks.
