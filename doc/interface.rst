Southport-SRE interface
=======================

This is what the rasterizer, the comparator and software see of Southport-SRE.
The behaviour behind it (arithmetic, framing, pipeline) is given in the
Southport-SRE specification.

Ports of ``sre_top``
--------------------

=======================  ===  =====  ===========  ===========================================================
Port                     Dir  Width  Clock        Notes
=======================  ===  =====  ===========  ===========================================================
``clk``                  in   1                   core clock, 909 ps
``rst_n``                in   1      async        core domain reset, active low
``axil_rst_n``           in   1      async        AXI4-Lite domain reset, active low
``s_axis_tdata``         in   128    ``clk``      coverage, lane i in bits ``8i+7:8i``
``s_axis_tvalid``        in   1      ``clk``
``s_axis_tready``        out  1      ``clk``      from flops (its own and the synchronized reset), with no path from an input
``s_axis_tlast``         in   1      ``clk``      last beat of a row
``s_axis_tuser``         in   1      ``clk``      first beat of a swath
``m_axis_tdata``         out  192    ``clk``      intensity, lane i in bits ``12i+11:12i``
``m_axis_tvalid``        out  1      ``clk``
``m_axis_tready``        in   1      ``clk``
``m_axis_tlast``         out  1      ``clk``      last beat of a row
``m_axis_tuser``         out  1      ``clk``      first beat of a swath
``s_axil_awaddr``        in   12     ``axil_clk``
``s_axil_awvalid``       in   1      ``axil_clk``
``s_axil_awready``       out  1      ``axil_clk``
``s_axil_wdata``         in   32     ``axil_clk``
``s_axil_wstrb``         in   4      ``axil_clk``
``s_axil_wvalid``        in   1      ``axil_clk``
``s_axil_wready``        out  1      ``axil_clk``
``s_axil_bresp``         out  2      ``axil_clk``  OKAY (0) or SLVERR (2)
``s_axil_bvalid``        out  1      ``axil_clk``
``s_axil_bready``        in   1      ``axil_clk``
``s_axil_araddr``        in   12     ``axil_clk``
``s_axil_arvalid``       in   1      ``axil_clk``
``s_axil_arready``       out  1      ``axil_clk``
``s_axil_rdata``         out  32     ``axil_clk``
``s_axil_rresp``         out  2      ``axil_clk``  always OKAY
``s_axil_rvalid``        out  1      ``axil_clk``
``s_axil_rready``        in   1      ``axil_clk``
``axil_phase``           out  1      ``clk``      high in the core cycle that ends on a rising edge of ``axil_clk``
``scan_en``              in   1      ``clk``      held low in operation
``scan_in``              in   16     ``clk``      chain k runs through ``u_tile_k``
``scan_out``             out  16     ``clk``
=======================  ===  =====  ===========  ===========================================================

``axil_clk`` is ``clk`` divided by two inside the top. The AXI4-Lite master is
clocked in step with it. A master on ``clk`` can follow ``axil_phase`` and treat
the cycle in which it is high as the one that ends on an ``axil_clk`` edge.
There is no AxPROT.

Both streams follow AXI4-Stream. The engine may hold ``s_axis_tready`` low for
many cycles (padding, flush, kernel access, a full FIFO, ``ENABLE`` clear), and
while ``ENABLE`` is clear it accepts at most one beat every second cycle. It
never waits for ``m_axis_tready`` before it raises ``m_axis_tvalid``.

Registers
---------

Addresses are byte addresses of 32-bit registers, and address bits 1:0 are
ignored. Unused bits read 0, and addresses not listed read 0 and ignore writes,
with an OKAY response. A byte lane whose ``WSTRB`` bit is low is not written,
and a command bit (``APPLY``, ``KCMD``) acts only if its byte lane is written.
Otherwise the write is an ordinary one and gets OKAY.

=======  ==========  ======  ============  ====================================================================
Offset   Register    Bits    Reset         Meaning
=======  ==========  ======  ============  ====================================================================
0x000    ``CTRL``    0       0             ``ENABLE``: the engine starts swaths while set
                     1       reads 0       ``APPLY``: writing 1 copies ``ROWS``, ``THRESH`` and ``BLUR0`` to
                                           ``BLUR8`` into the configuration snapshot
0x004    ``STATUS``  0       (live)        ``BUSY``: the engine is not idle. Reads 0 while the core domain is
                                           in reset, except in a read at the first ``axil_clk`` edge at which
                                           ``RESET`` reads 1
                     1       (live)        ``RESET``: the core domain is in reset
                     8       0             ``ERR_NO_TUSER``, write 1 to clear
                     9       0             ``ERR_EARLY_TUSER``, write 1 to clear
                     10      0             ``ERR_SHORT_ROW``, write 1 to clear
                     11      0             ``ERR_LONG_ROW``, write 1 to clear
0x008    ``ROWS``    15:0    1             rows of a swath, 0 meaning 65,536
0x00C    ``THRESH``  7:0     255           edge threshold on the strength
0x010    ``BLUR0``   9:0     0             blur coefficient of (dx, dy) = (-1, -1), signed, 8 fractional bits
...      ...         9:0                   ``BLURi`` at 0x010 + 4i, (dx, dy) = (i mod 3 - 1, i / 3 - 1)
0x020    ``BLUR4``   9:0     0x100         centre coefficient (1.0)
0x030    ``BLUR8``   9:0     0             (+1, +1)
0x040    ``KSEL``    5:0     0             kernel set (slit position)
                     10:8    0             class
0x044    ``KDATA0``  9:0     0             tap -2 of the selected profile, signed, 8 fractional bits
                     19:10   0             tap -1
                     29:20   0             tap 0
0x048    ``KDATA1``  9:0     0             tap +1
                     19:10   0             tap +2
0x04C    ``KCMD``    0       reads 0       write 1 to write ``KDATA0`` and ``KDATA1`` into the selected
                                           profile, write 0 to read the selected profile into them
=======  ==========  ======  ============  ====================================================================

The configuration in use by a swath is the snapshot at the time its first beat
is accepted. The sticky error bits belong to the core domain, so ``rst_n``
clears them and ``axil_rst_n`` does not. The kernel memory has no reset.

Transactions
------------

The slave takes a write when both its address and its data have arrived, in
either order, and returns its response before it takes the next write. It takes
a read when no read response is waiting. One write and one read can be in
progress at once. A kernel command (``KCMD``) returns its response when the
access has been carried out, a few core cycles later, or at once with SLVERR.

Where requests meet
-------------------

+------------------------------------------------------------+------------------------------------------------------------+
| Case                                                       | Outcome                                                    |
+============================================================+============================================================+
| read and write of one register accepted at the same edge   | the read returns the value from before the write           |
+------------------------------------------------------------+------------------------------------------------------------+
| ``APPLY`` and the first beat of a swath                    | a swath whose first beat is accepted after the edge at     |
|                                                            | which the ``APPLY`` write is accepted uses the new         |
|                                                            | snapshot; one accepted at or before that edge uses the old |
|                                                            | one. Once the write response is seen, every later swath    |
|                                                            | uses the new snapshot                                      |
+------------------------------------------------------------+------------------------------------------------------------+
| writes after ``APPLY``                                     | change the registers only; the snapshot waits for the next |
|                                                            | ``APPLY``, which replaces it whole                         |
+------------------------------------------------------------+------------------------------------------------------------+
| ``APPLY`` during a swath                                   | the running swath keeps its shadow set                     |
+------------------------------------------------------------+------------------------------------------------------------+
| write 1 to clear an error bit, and a new error of the same | the bit stays set                                          |
| kind raised at the edge that accepts the write             |                                                            |
+------------------------------------------------------------+------------------------------------------------------------+
| ``KCMD`` while the engine is busy or the core is in reset  | SLVERR, the kernel memory and ``KDATA0``, ``KDATA1`` are   |
|                                                            | unchanged                                                  |
+------------------------------------------------------------+------------------------------------------------------------+
| ``KCMD`` accepted at the same edge as a beat, or with a    | SLVERR, nothing changes                                    |
| beat still in the input register at the next core edge     |                                                            |
+------------------------------------------------------------+------------------------------------------------------------+
| first beat accepted at the core edge after the ``KCMD``    | the command is carried out, and the beat waits in the      |
|                                                            | input register until the access ends                       |
+------------------------------------------------------------+------------------------------------------------------------+
| first beat offered while a kernel access runs              | ``s_axis_tready`` is low until the access ends             |
+------------------------------------------------------------+------------------------------------------------------------+
| read of ``KDATA0`` or ``KDATA1`` while a ``KCMD`` read is  | returns the value before the command                       |
| in progress                                                |                                                            |
+------------------------------------------------------------+------------------------------------------------------------+
| write of ``KSEL``, ``KDATA0`` or ``KDATA1`` while a        | order is free; software must wait for the ``KCMD``         |
| ``KCMD`` is in progress                                    | response first                                             |
+------------------------------------------------------------+------------------------------------------------------------+
| writes of ``ROWS``, ``THRESH``, ``BLURi`` during a swath   | allowed, used only after the next ``APPLY``                |
+------------------------------------------------------------+------------------------------------------------------------+
| first beat accepted at the edge that accepts the write     | it starts its swath, which runs to its end. From the       |
| clearing ``ENABLE``, or at the next core edge              | second core edge none is taken, except in a running swath  |
|                                                            | or its discarded tail as in the next row                   |
+------------------------------------------------------------+------------------------------------------------------------+
| ``ENABLE`` cleared during a swath                          | the swath runs to its end and is flushed, then the engine  |
|                                                            | stops and ``s_axis_tready`` stays low. The tail of a long  |
|                                                            | last row is still taken and discarded. A TUSER beat that   |
|                                                            | ends the running swath early, or one in that tail, still   |
|                                                            | starts its swath, which runs to its end                    |
+------------------------------------------------------------+------------------------------------------------------------+

Reset behaviour
---------------

============================  ======================================================================================
Reset                         Seen at the ports
============================  ======================================================================================
``rst_n`` low                 ``s_axis_tready`` and ``m_axis_tvalid`` low, beats in both FIFOs dropped, sticky errors
                              cleared, ``STATUS.RESET`` set, ``KCMD`` gets SLVERR
after ``rst_n`` rises         the framer waits for TUSER, and beats before it set ``ERR_NO_TUSER``. The snapshot and
                              the kernel memory are unchanged
``axil_rst_n`` low            no AXI4-Lite channel accepts a transfer. ``axil_clk`` keeps running
after ``axil_rst_n`` rises    registers and the snapshot hold their reset values. A swath in flight finishes with its
                              own shadow set, and the engine then stops because ``ENABLE`` is 0
============================  ======================================================================================

The minimum lengths are 8 rising edges of ``clk`` for ``rst_n`` and 8 rising
edges of ``axil_clk`` for ``axil_rst_n``. A transfer can still be taken at the
first two rising edges of a domain's clock after its reset falls. An input beat
taken there is then dropped, and an AXI4-Lite transfer is handled as one taken
before the fall. From the third edge until the domain is released, none is
taken. A transfer is accepted at the earliest in the cycle after the
synchronizers release the domain, two or three edges of its clock after the
reset rises.

A ``KCMD`` in progress when ``rst_n`` falls is answered: OKAY if it was carried
out, else SLVERR with nothing changed. One in progress when ``axil_rst_n`` falls
gets no response after the second ``axil_clk`` edge, and only the addressed
profile (a write) may have changed.

Tile ports
----------

``sre_tile`` is placed sixteen times. Port widths are those of
``PROFILE_TAPS`` = 5.

=================  ===  =====  ==========================================================================
Port               Dir  Width  Contents
=================  ===  =====  ==========================================================================
``clk``            in   1      core clock
``scan_en``        in   1      scan enable, also the clock gates' test enable
``scan_in``        in   1      chain input
``adv``            in   1      clock-gate enable of every tile register, not registered in the tile
``grad_cov``       in   64     the eight neighbours of the pixel to classify, neighbour n at ``8n`` and up
``rwin_cov``       in   72     3x3 coverage around the pixel to render, (dx, dy) at ``8(3(dy+1)+(dx+1))``
                               and up
``rwin_orient``    in   187    position k (see the specification) at ``11k`` and up, {class, strength}
``rwin_blur``      in   90     ``BLURi`` at ``10i`` and up
``kset_taps``      in   400    class c, tap index j (t = j - 2 at five taps) at ``10(5c+j)`` and up
``scan_out``       out  1      chain output
``cls_out``        out  11     {class, strength} of the classified pixel
``pix_out``        out  12     intensity of the rendered pixel
=================  ===  =====  ==========================================================================

The gradient window leaves out the centre pixel. Its neighbours keep the 3x3
raster order with the centre removed, so n = 0 to 7 are (dx, dy) = (-1, -1),
(0, -1), (+1, -1), (-1, 0), (+1, 0), (-1, +1), (0, +1) and (+1, +1), that is
north-west, north, north-east, west, east, south-west, south and south-east.

Hand-off constraints
--------------------

Each level is handed off with one SDC for each mode (``sre_top.func.sdc``,
``sre_top.shift.sdc``, ``sre_tile.func.sdc`` and ``sre_tile.shift.sdc``), which
``make top`` and ``make tile`` write from the routed database next to the
netlist, SPEF and Liberty views. A file holds the mode's constraints as they
apply to the routed level and needs no other file or Tcl variable. It contains
the clocks, with ``axil_clk`` generated on every clone of the divider's clock
gate, the uncertainty, the derates with the memories' own, the case analysis
(on ``scan_en`` in ``func`` and on every scan flop's SE pin in ``shift``), the
drivers and loads of the ports, the slew limit, the bound on the resets with
their hold exception, and every port delay.

The committed constraints count each port budget from the register whose clock
arrives nearest the mean, so the budget moves with the clock tree. In the
hand-off files every port delay is a number from the clock edge at ``clk``: the
budget plus that register's clock latency on an input, and the budget minus it
on an output. A ``-max`` delay takes the late latency at SS and a ``-min`` delay
the early latency at FF, and the head of each file lists both for every clock.
For example, with a reference latency of 172 ps late at SS and 84 ps early at
FF, the tile's 600 ps input budget becomes a ``-max`` delay of 772 ps and its
0 ps budget a ``-min`` delay of 84 ps. The files therefore reproduce setup at SS
and hold at FF, and at other corners the port budgets are off by the change in
latency. The delays on ``axil_clk`` include its source latency
(``-source_latency_included``), because each clone of its clock gate has a
source latency of its own.

Two differences remain when the files are read in OpenSTA. On a path to or from
an ``axil_clk`` port, OpenSTA credits clock reconvergence pessimism against the
clock's first source pin, where with the committed constraints it credits the
reference register's own spread. On the top after clock tree synthesis, the
AXI4-Lite outputs read 48 to 89 ps more slack from the hand-off files and the
inputs up to 14 ps less, while the worst ``axil_clk`` port, every other port
and the worst slack of the level agree within 0.01 ps.
