First synthesis of the RTL
==========================

Runs synth-01 and synth-02 are the first syntheses of the full RTL at ``FB_TAPS`` = 192,
from ``make synth``.

Cause
-----

In synth-01 the estimate of synthesis missed the sample clock by 32.31 ns, on the path from the
register ``u_core/u_mbist/done`` to the port ``bist_done``. ``bist_done`` and ``bist_fail`` leave the BIST controller on ``clk_core``, while their output
delay of 34.468 ns counts against ``smp_clk``. The bound of one core period on the crossing from
``clk_core`` to ``smp_clk`` then took in the two ports, and left a required time of -27 ns.

Fix
---

``constraints/crossings.sdc`` bounds these two ports to one sample period from the core edge.
With the output delay this leaves them 12 ns from the edge that changes them, which is the
window of the symbol outputs.

====================== =========== ===========
Figure                 synth-01    synth-02
====================== =========== ===========
Slack of the estimate  -32.31 ns   +0.14 ns
Logic cells            64,260      64,717
Standard-cell area     1,003,462   1,008,312
====================== =========== ===========

Outline
-------

The RTL holds about twice the planned logic, 64,717 logic cells without buffers and ties
against 32,000, and 9,474 registers. With 137,517 um2 more for scan flops and 10% for the clock
tree, hold cells and repair, the L needs 3.26 mm2 at 54%, so the floorplan step derives a core of
2,000.64 um by 2,169.72 um and a die of 2.80 mm by 2.97 mm, against the 2.8 mm by 2.3 mm of the
plan. The arms keep their width of 1,000.32 um and the height follows from the area. The limits
give 64,000 cells, which synth-03's 65,236 logic cells exceed, within sign-off's allowance of 1.5
times that figure.

Not checked
-----------

The slacks are the synthesis estimate on ideal clocks. synth-03, after a later RTL update, gave
65,236 logic cells and 9,610 registers, and with them a core of 2,000.64 um by 2,192.40 um and a
die of 2.80 mm by 2.99 mm.
