Top, fifth full pass
====================

Run full-top-5 builds the top with the fixes of commit 99318da
(``top_full_pass_4.rst``) on the tile of full-tile-3, at eight threads. It did
not reach detailed routing within the session that started it, so this record
holds what it had shown by then, through its second global-route repair.

Netlist
-------

The clock-stage database (``6_cts.odb``) went through the sign-off command's
``equiv``, ``rtl`` and ``structure`` groups, with a configuration that names
that database in place of ``final.odb``. All three passed, where full-top-4's
final database had failed them: the chain ends now move only scan connections
(``chain_ends.txt``, 12 of 16 chains rewired), no net carries a port's name,
and the kernel port's state register keeps its RTL encoding.

Placement and global route
--------------------------

With the 320 ps slew limit on the whole design, the placement's repair found
2,886 slew violations against 2,330 in full-top-4 and inserted 6,590 buffers
against 3,755, on the long nets into the tiles. The congestion-only global
route after placement improved:

==========  ===  ===  ===  ===  ===  ===  =====  ======================
Run         M2   M3   M4   M5   M6   M7   Total  Setup, GR, ideal clocks
==========  ===  ===  ===  ===  ===  ===  =====  ======================
full-top-4  227  43   146  78   113  9    616    -92.7 ps
full-top-5  73   54   111  22   93   12   365    -51.7 ps
==========  ===  ===  ===  ===  ===  ===  =====  ======================

After the clock stage, hold at FF went from -31.4 to +15.0 ps with 3,741
buffers (``hold_ff.txt``). The route stage's first route left 175 overflows.
Its first repair round found 1,132 slew violations inside the 20% margin and
inserted 1,917 buffers in 1,128 nets, then 135 setup endpoints. That round ran
for about an hour, against about ten minutes in full-top-4, most of it in the
setup repair, which routes every changed net again for its parasitics. Its
route left 163 overflows and setup -111.8 ps, hold -2.6 ps. The second round
found 355 slew violations (531 buffers), 29 setup and 16 hold endpoints, and
took about twenty minutes.

Not reached in this session: the third repair round, detailed routing, the
ECO, the views, sign-off, scan flush and flat timing. The slower repair is the
price of the slew limit into the tiles. A later pass can give the placement's
repair the same margins, so that the global-route rounds start closer to the
limit.
