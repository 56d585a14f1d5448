TopVia2 over the VDD pads
=========================

The final GDS of both levels, from commit 43bd6df, broke the kit's TopVia2
width rule (TV2.a, 0.9 um cuts) and spacing rule (TV2.b, 1.06 um) where the
kit's own decks were run on a cut-out of it, while sign-off's DRC passed. Every
run below was made on this machine on 2026-12-24, layouts at six threads.
Layouts are named by their final DEF's checksum (first 12 digits of sha256).

Cause
-----

The kit's VDD pad (``sg13g2_IOPadVdd``) joins its TopMetal1 VDD rail, 18 um
wide along the pad ring, to its TopMetal2 pin above the rail with a TopVia2
array of its own: cuts of 0.9 um at a 2.0 um pitch under the pin. The grid's
ring reaches each VDD pad with a TopMetal2 strap onto that pin, and the grid
drew a TopVia2 array where the strap crosses the rail, 15 by 65 um at its own
1.96 um pitch. The two arrays overlap, and the merged cuts reach 1.78 um on a
side with gaps down to 0.02 um. At the west pad of the 128-tap level
(``u_pad_vdd_west_0``)::

    grid cut  (282.67, 451.19; 283.57, 452.09)   VIA_via6_7_15000_65000_33_7_1960_1960
    pad cut   (282.55, 451.55; 283.45, 452.45)   sg13g2_IOPadVdd
    merged    (282.55, 451.19; 283.57, 452.45)

All six VDD pads of each level carry such an array; no other pad-ring cell has
TopVia2 over its supply rails, so the grid's other arrays there (on the VSS
rail and on the fillers' rails) stand alone. Sign-off's DRC takes the I/O
cells as black boxes: it checks our metal against the cells' metal, but not our
cuts against theirs, and it passed both layouts.

Repair
------

``flow/pdn.tcl`` takes the grid's TopVia2 arrays off every place where a
pad-ring cell's supply pin has overlapping TopMetal1 and TopMetal2 shapes, which
the cell joins itself, and stops unless that is exactly one array on each VDD
pad. The strap still meets the pad's TopMetal2 pin. The floorplan log of each
level lists the six arrays::

    pdn: TopVia2 array of VDD at (281.50, 450.50) taken off the cell join of u_pad_vdd_west_0
    ...
    pdn: 6 TopVia2 arrays taken off 1845 joins in the pad-ring cells

The check
---------

``make blackbox-drc`` (``scripts/blackbox_drc.py``) cuts windows out of the
final GDS where our shapes enter a kit cell that sign-off's DRC takes as a
black box, runs the kit's main deck (``ihp-sg13g2.drc``, every table) and
maximal deck (``sg13g2_maximal.drc``) on them with and without our shapes, and
fails on any marker that only our shapes give within 2 um of a cell's outline.
The windows hold Metal1 and the layers above it: every shape of ours inside an
outline is on those layers (the check fails otherwise). With the cells' front
end in the windows, one run of the main deck had taken 16 minutes and 19 GB
without finishing, with four such runs side by side. Our
front-end shapes within 10 um outside an outline (140,737 at 128 taps: 134,281
in the standard cells beside the SRAMs and 6,456 of front-end fill, counted
once for each outline they are near) are not in the windows.

The layouts before the repair are those of 43bd6df, the same final DEFs as
record-041353a; those after it are ``make layouts`` of bff8fe9. Each run used
four deck processes of three threads.

========================== ==================== =============================== ========
Run                        Layout               Markers of ours                 Time
========================== ==================== =============================== ========
blackbox-before-128        c00fc9207cf7         TV2.a 1,176, TV2.b 3,060        13.4 min
blackbox-before-192        624283cfe2d6         TV2.a 1,176, TV2.b 3,052        12.6 min
blackbox-after-128         4cbe9f28bc2e         none                            14.0 min
blackbox-after-192         083720c08ab9         none                            12.9 min
========================== ==================== =============================== ========

The first markers of the runs before the repair stand at the places that issue
41 lists::

    blackbox-drc: main/TV2.a: 1176 markers of ours, at (283.060, 451.820); (283.060, 453.800); (283.060, 455.780) um
    blackbox-drc: main/TV2.b: 3060 markers of ours, at (283.060, 452.800); (283.060, 454.780); (283.060, 456.760) um

and at 192 taps at (283.060, 483.820) and (283.060, 484.800). TV2.a's 1,176
markers are 196 on each of the six VDD pads. In every run the kit cells alone
give markers of their own in the windows (17,941 at 128 taps, 19,989 at 192):
Pad.fR and Pad.kR where a bond pad meets its I/O cell, and the shapes that the
windows cut. They are the same with our shapes, and are not judged.
``make blackbox-drc-test`` plants one TopVia2 cut 0.5 um off a VDD pad's own cut
and checks that pad's window alone; the check reports TV2.a and TV2.b there.

Sign-off's DRC still does not look inside the kit's cells, so ``tb/pending``
lists that as a ``tool:`` row, with this check standing in.

Record run
----------

``make signoff-record THREADS=6 JOBS=12`` in a clean clone of 47b0902 with an
empty build folder (record-47b0902 at 192 taps, record-47b0902-128 at 128)
rebuilt both layouts with the same final DEFs as ``make layouts`` above and
ended::

    SIGNOFF PASS moorcroft_dfe: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS moorcroft_dfe_192: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    signoff: PASS, SIGNOFF PASS and every own check at both levels

Both levels passed all 20 project checks, ``blackbox-drc`` and
``blackbox-drc-test`` among them. Setup and hold (+0.890 and +0.096 ns at 128
taps, +0.821 and +0.067 ns at 192), power (156.55 and 177.89 mW), the clock
tree (skew 0.327 and 0.279 ns) and the droop of every region are those of
record-041353a. The static drop on VDD at peak rose from 1.10% to 1.12% at 128
taps and from 1.09% to 1.11% at 192, and the worst current density at 128 taps
fell from 64.5% to 64.0% of the allowed value (82.0% at 192, as before). The
run took 1 hour 41 minutes.
