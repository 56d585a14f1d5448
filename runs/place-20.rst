place-20: the combine unit in the north-west band
=================================================

After the tree and repair of eco-03, utilization was 56.5% in the hub, 41.0%
in the north-west arm and 61.4% in the south-east arm. The north-west units
(``dfe_step_ctrl``, ``dfe_regs`` and the BIST controller) have a band of
397 um between the hub and the arm's lowest SRAM, of which they need 211 um,
and the placer packs them at the inner corner, so ``doc/placed.png`` shows
about 1,000 by 380 um of the band empty. The hub and the south-east arm carry
the repair and hold buffers.

The unit with the most pull towards that space is ``dfe_combine`` (3,181
cells). It adds the partial sums of all six slices, two in each region, and
eco-03 placed it at (1,807, 1,228) um, in the south-east arm under the notch.
The band at the inner corner lies nearer the north-west slices and as near
the hub's. The trial added ``u_combine`` to ``north_west_units`` and ran
the flow from the floorplan with the same settings as route-16 (latch in the
tree, clocks on Metal2 to Metal4, repair margin 0.05 ns). Both columns below
come from the same flow and settings and differ only in that list.

============================================ ============ ==============
Figure (slow corner unless named)            Base         Combine in the
                                                          band
============================================ ============ ==============
Setup after design repair, placement         -0.978 ns    +0.758 ns
Setup after timing repair, placement         +0.399 ns    +0.258 ns
Buffers from design and timing repair        4,931 + 656  4,886 + 675
Cell area placed                             1,050,814    1,056,296 um2
Setup at global route                        +0.160 ns    +0.855 ns
Global-route overflow                        0            0
Utilization hub / north-west / south-east    56.8 / 41.0  54.3 / 48.9 /
after repair                                 / 61.5%      55.9%
Setup, sign-off's extraction, repaired       +0.152 ns    +0.304 ns
Hold at fast, sign-off's extraction          +0.097 ns    +0.082 ns
``clk_core`` insertion, latest sink          2.341 ns     2.759 ns
``clk_core`` skew over every sink            0.267 ns     0.457 ns
Trunk nets and leaf buffers                  523 and      324 and 970
                                             1,179
Cells new or resized by the repair stage     297          443
============================================ ============ ==============

The band gains slack where the combine's sums meet, by 1.7 ns after design
repair and 0.7 ns at global route, and it evens out the regions. The timing
repair at placement trades part of the gain for area, so its figure is lower.
The clock tree pays for it: the tree builder rebuilt the core tree with fewer,
longer trunks to reach the band, and the latest sink arrives 0.42 ns later.
Skew rises to 0.457 ns, which leaves 0.14 ns of the specification's 0.6 ns,
against 0.33 ns in the base, and the repair stage changes 443 cells against
297.

The change was not taken. The base closes the fill's cost with the repair
margin of 0.3 ns (fill-01, route-16), so the band's setup gain is not needed,
and the skew margin is the one target that has no repair stage behind it.
The specification's floorplan section says why the space stays free.

Not measured: the trial's timing with fill, and sign-off's own skew figure on
it. A flow command on the trial's folder afterwards rebuilt that folder from
the committed settings, so its database is gone; the figures above are from
the logs of the trial runs.
