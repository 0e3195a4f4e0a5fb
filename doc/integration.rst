=======================
Abovyan-MPE integration
=======================

The tile is a square block of about 300 x 300 um placed beside its mesh router. Its clock, reset
and both router links are on the north edge, and the register port and scan pins are on the south
edge, at the end of the vertical channel between the partitions. Port functions and protocols
are in ``interface.rst``.

Router links
============

The tile's share of the input credit loop is three cycles: the pin register, the buffer pop and
the registered ``in_credit``. We assume the router's share, from ``in_credit`` at the tile pin
to the ``in_valid`` that uses the credit, is at most four cycles. The tile holds eight messages,
so the rate is min(1, 8 / (3 + share)) messages per cycle. A share of five cycles still sustains
one message per cycle, and six gives 8/9.

Both links are timed with a BUFx4 driving each input and 4 fF on each output.

On the output link the tile needs three cycles from an ``out_credit`` pulse at its pin to the
``out_valid`` it allows. The router grants as many credits as its input buffer holds, at most
255, the size of the tile's credit count.

Reset
=====

The router and the tile use one ``rst_n``, so both links restart empty. ``rst_n`` is asynchronous
to the tile and is synchronized inside in two ``clk`` stages. Each reset pin has the minimum pulse
given in ``interface.rst``. The tile keeps running for the two synchronizer cycles after
``rst_n`` falls, so an ``in_credit`` or ``out_valid`` pulse can still appear then. The router must
ignore both while it is in reset. After a reset:

- the router holds no input credits until the tile's first ``in_credit`` pulse, about 130 cycles
  after ``rst_n`` rises (the count walk),
- the tile's output credit count is zero, and the router sends its initial ``out_credit`` pulses
  only after it has seen that first ``in_credit`` pulse, so that no pulse reaches the tile while
  its reset synchronizer still holds the core.

``reg_rst_n`` resets only the register port and is independent of ``rst_n``. Either may be
asserted alone.

Register port
=============

``reg_clk`` runs at 50 MHz and is unrelated to ``clk``. The port uses the four-phase
``reg_req``/``reg_ack`` handshake, with the address, write flag and data held stable from
``reg_req`` high until ``reg_ack`` is seen. Input and output delays are 10 ns against
``reg_clk``, driven by a BUFx2 and loading 10 fF. Weight rows may be loaded while nodes are
updated, into the set that CTRL.WSET does not select.

Clock
=====

``clk`` enters at the centre of the north edge. Every flop and SRAM clock pin of the flat tile is
planned at about 450 ps from that pin at SS, within a 100 ps window and at most 595 ps. The
router link delays of 445 ps count from the mean clock arrival at the tile's registers, not from
the clock pin. The chip's clock tree must therefore reach the tile's clock pin earlier than the
router's registers by the tile's insertion delay.

On the hand-off, flat timing of the tile (``make clock-checks``, ``clk`` driven by a BUFx4 as the
constraints assume, 5% OCV) puts the mean clock arrival at the tile's own registers (6,654 flops of
``clk``) at 441.1 ps at SS and 261.8 ps at FF. Over every flop and SRAM clock pin of the flat tile
the latest arrival is 522.1 ps at SS and 317.9 ps at FF, and the skew is 105.6 ps at SS and 66.5 ps
at FF. The tile's Liberty views are written without a driving cell on ``clk``, which the chip's
own buffer replaces. The BUFx4 accounts for about 50 ps of the figures above at SS: in one session
at SS on the fourteenth pass's layout, whose latest flop is the same, the latest flop's clock
arrives 471.7 ps after the pin without it and 522.1 ps with it.

Scan
====

In ``shift`` mode ``clk`` and ``reg_clk`` both carry the 100 MHz tester clock, ``scan_en`` is
high and ``test_mode`` is high. ``test_mode`` makes each reset synchronizer pass its pin, so
``rst_n`` and ``reg_rst_n`` act directly. Scan ports are timed at 3 ns input and output delay.
In ``func`` mode ``scan_en`` and ``test_mode`` are held low.

===================== ========================== ==========
tile bits             chain                      clock
===================== ========================== ==========
[4k+3:4k], k = 0 to 3 ``u_aggk`` chains 0 to 3   clk
[23:16]               top chains 0 to 7          clk
[24]                  top chain 8                reg_clk
===================== ========================== ==========

The same bit of ``scan_in`` and ``scan_out`` belongs to one chain. Chains hold at most 1,000
flops, and their lengths from the first synthesis are given in ``plan.rst`` (Test).

Power
=====

The tile has one supply, VDD and VSS. M8 and M9 carry the tile's power mesh and nothing else. No
signal routes above M7. The tile is fed at bumps: VDD at (25 + 50 i, 25 + 50 j) um and VSS at
(50 + 50 i, 50 + 50 j) um for i, j = 0 to 5, 36 of each rail, so that each rail's bumps lie on a
50 um grid and the two rails are staggered by 25 um in x and y. The drop analysis takes each bump as
a 16 um square pad joined to every M9 strap of its rail that lies wholly under it (two or three
straps); the chip's bump and pad layer must give at least that contact. The static IR-drop limit of
3% per rail is split as 0.8% inside each partition and 2.2% at the top. For analysis each 256x128
macro is taken at 3 mW and each 128x64 macro at 2 mW.

Estimates
=========

The 21 SRAMs are kit abstracts with one typical Liberty view each. Every figure that rests on
them is an estimate and is marked so where it is reported: timing through macro pins, clock
latency at macro clock pins, macro power, total power and IR drop. The tile's hand-off Liberty
views (SS and FF) hold timing alone, no power figures: the setup and hold checks and the
clock-to-output arcs of its ports, and the minimum and maximum clock tree paths of ``clk`` and
``reg_clk``. They are written with the SRAMs' typical views loaded, so they are estimates wherever
a port's path or the clock tree reaches an SRAM.
