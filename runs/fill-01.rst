fill-01: timing cost of the metal fill on eco-03
================================================

Sign-off extracts the routed DEF, which holds no metal fill, while the GDS carries the tiled fill of
``flow/fill.py`` on every metal (tiles 0.8 um from drawn metal on Metal1 to Metal5, 3 um on the
TopMetals). This run measures what that fill costs in timing on the final layout of eco-03 and its
GDS gds-04. ``make fill-timing`` (``scripts/fill_timing.mk``) repeats it, in 31 minutes at
``-j 4`` with both runs, or with the run without fill taken from a whole sign-off run
(``FILL_BARE_DIR``).

Method
------

``scripts/fill_def.py`` reads the fill of Metal1 to TopMetal2 from the fill cells of the GDS
(``fill_metal1`` to ``fill_topmetal2``, datatype 22 of each layer) and writes a copy of
``final.def`` in which every fill shape is a ``RECT`` of the special net VSS. Shapes that are not
rectangles are cut into boxes. No shape on a fill datatype lies outside the fill cells.

========== ======== ========= =========
Layer      Shapes   Boxes     Area mm2
========== ======== ========= =========
Metal1     201,988  204,595   1.813
Metal2     239,747  300,847   2.235
Metal3     170,413  192,836   1.652
Metal4     198,583  226,484   1.910
Metal5     199,620  211,656   1.923
TopMetal1  47,792   47,792    1.721
TopMetal2  50,148   50,148    1.805
========== ======== ========= =========

Sign-off's own extraction and timing then run twice with the same options, once on ``final.def``
and once on the copy (``-D layout=../fill_timing/final_fill``)::

    signoff run signoff/moorcroft_dfe.toml --only parasitics,timing -D layout=<layout> --out <folder> -j 4

This is a measurement and not a sign-off. The run without fill gives exactly the slack of
signoff-03 in every mode and corner.

The first copy lost 73,801 boxes. The DEF reader keeps a rectangle as a wire on its centre line and
drops one whose width is an odd number of DEF units::

    [WARNING ODB-0465] Ignored RECT with invalid dimensions (307905, 1351945) (309580, 1355000).

The script now grows an odd side by 1 nm. The reader then takes every box without a warning, and
the extraction sees 1,756,124 wires against 521,766 without fill, which is exactly the 1,234,358
fill boxes more.

Capacitance
-----------

The fill raises the wire capacitance of 63,947 of the 65,601 nets by over 0.1%, and lowers it on
116, where a grounded tile takes the place of a coupling that the extraction counted higher. At the
slow corner:

========================= ============ ============
Figure                    Without fill With fill
========================= ============ ============
Total wire capacitance    698.3 pF     764.2 pF (+9.4%)
Median change per net     --           +5.8%
95th percentile per net   --           +21.2%
Largest change            --           +91.5%
========================= ============ ============

Slack
-----

With fill, setup at the slow corner fails in func and bist::

    FAIL  slack        58 of 60 items passed, 642 s
        fail setup/func/slow_1p08V_125C: -0.16261 ns (at least 0), u_core.u_out_fifo.u_write_handshake.u_peer_sync.q[0]$_DFF_PN0_/Q
        to u_core.u_in_fifo.pair_i1[3]$_DFFE_PN0P_/D; 23 of 19371 endpoints miss, by 1.646 ns in all

====== ================ ========= ========= ========= ========= ========= =========
Mode   Corner           Setup ns  Setup ns  Change ns Hold ns   Hold ns   Change ns
                        no fill   fill                no fill   fill
====== ================ ========= ========= ========= ========= ========= =========
func   slow_1p08V_125C  +0.104    -0.163    -0.267    +0.215    +0.293    +0.078
func   typ_1p20V_25C    +2.806    +2.613    -0.193    +0.145    +0.175    +0.030
func   fast_1p32V_m40C  +3.440    +3.420    -0.019    +0.096    +0.101    +0.005
shift  slow_1p08V_125C  +13.919   +13.393   -0.526    +0.215    +0.293    +0.078
shift  typ_1p20V_25C    +17.631   +17.329   -0.303    +0.145    +0.175    +0.030
shift  fast_1p32V_m40C  +19.553   +19.373   -0.180    +0.096    +0.101    +0.005
bist   slow_1p08V_125C  +0.104    -0.163    -0.267    +0.215    +0.293    +0.078
bist   typ_1p20V_25C    +2.806    +2.613    -0.193    +0.145    +0.175    +0.030
bist   fast_1p32V_m40C  +3.440    +3.420    -0.019    +0.096    +0.101    +0.005
====== ================ ========= ========= ========= ========= ========= =========

Hold gains everywhere, and the electrical, clocks, sdc, constrained and exceptions checks still
pass with fill.

Worst paths
-----------

The worst setup path with fill runs from the write handshake's synchronizer in the output FIFO
(``u_core.u_out_fifo.u_write_handshake.u_peer_sync.q[0]``) through 24 stages to
``u_core.u_in_fifo.pair_i1[3]``. Without fill the same path has +0.105 ns, next to the worst path
of signoff-03, which ends at ``pair_i1[4]`` from the same start. The fill adds 45 fF along its data
path (``u_core._1044_`` 111.9 to 131.4 fF, ``rebuffer70058`` 41.6 to 50.7 fF,
``u_core.u_in_fifo._2222_`` 55.9 to 62.4 fF), 169 fF along the launch clock path and 159 fF
along the capture clock path. The launch clock arrives 128 ps later, the data 376 ps later, and the
required time moves by only 108 ps, so the data path itself is 248 ps slower and the path loses
268 ps.

The worst hold path without fill (``u_core.g_fb[1].u_slice.local_wen`` to the SRAM's ``A_WEN``,
+0.096 ns) gains 8 ps with fill, as its launch clock and data arrive 41 and 47 ps later and the
capture clock 39 ps later. With fill the worst hold path is a scan path from
``u_core.g_ff[1].u_slice.u_sram.read_pending`` to ``result_word[31]`` at +0.101 ns.

Limits of the figure
--------------------

The fill is drawn as grounded metal, which the extraction counts as capacitance to ground. Real
fill floats, and its coupling then lies in series with that of the neighbouring tiles and nets, so
the figures are an upper bound on the cost. How far below it the floating fill lies was not
measured, and neither was the coupling between nets through floating tiles. The 1 nm growth of odd
boxes leaves the fill area of every layer unchanged to 0.0001 mm2.

Not measured: the Activ and GatPoly fill (the extraction has no such layers), the fill inside the
SRAMs and pads, the power and IR drop with fill, a fill-aware repair, and any fill with a larger
keep-out from the clock and the critical nets. The three corners share one nominal extraction
scaled by 1.12 and 0.88, as in sign-off itself.

Run times
---------

======================================== ==========
Step                                     Wall time
======================================== ==========
Fill from the GDS into the DEF copy      40 s
Extraction and timing without fill       13 min 45 s (extraction 60 s)
Extraction and timing with fill          16 min 16 s (extraction 3 min 39 s)
Capacitance, path and slack comparison   33 s
Whole ``make fill-timing``               31 min 14 s
======================================== ==========

``make fill-timing`` ends with ``fill-timing: the run with fill failed a check`` and exit status 2,
because setup fails with fill. With the sealed GDS before fill
(``FILL_GDS=build/flow/gds/sealed.gds``) it stops at the first step::

    fill-def: no Metal1 fill layer (8/22) in the GDS
    make: *** [scripts/fill_timing.mk:28: fill-timing] Error 1
