Moorcroft-DFE release notes
===========================

Releases 1.0 to 1.2 are the mainline die ``moorcroft_dfe`` at 128 feedback
taps, with seven SRAMs in one frozen outline of 2,801.28 x 2,706.48 um.
Release 2.0 is the derivative ``moorcroft_dfe_192`` at 192 taps, with nine
SRAMs. The package, the pad order and the board are the same for releases 1.0
to 1.2. You can tell the releases apart by the ``ID`` register (interface,
section Registers), except that releases 1.0 and 1.1 both read 0xDF01.

Every figure below names the run that gave it. The runs are listed in
`runs/runs.csv <../runs/runs.csv>`_, and each release has a run record in
``runs/``.

======= ===================== ======= ============= ===================
Release Level                 ``ID``  Sign-off run  Final DEF (sha256)
======= ===================== ======= ============= ===================
1.0     ``moorcroft_dfe``     0xDF01  release-1.0   ``7152a02b7d31``
1.1     ``moorcroft_dfe``     0xDF01  release-1.1   ``c93ff542d493``
1.2     ``moorcroft_dfe``     0xDF12  release-1.2   ``4e936a135dd9``
2.0     ``moorcroft_dfe_192`` 0xDF20  release-2.0   not signed off
======= ===================== ======= ============= ===================

The checksums are the first 12 digits of the sha256 of each final DEF.

Release 1.0
-----------

Release 1.0 is the first signed-off layout of the 128-tap die. A clean clone
of commit ``e873e8f`` with an empty ``build/`` ran ``make signoff-record`` in
96.5 minutes and gave SIGNOFF PASS with 29 checks, and every project check on
the signed-off layout passed. ``make release`` gave SIGNOFF PASS on the release
bars with 30 checks. The record is
`runs/release-1.0.rst <../runs/release-1.0.rst>`_.

=================================== ===================================
Figure (run release-1.0)            Release 1.0
=================================== ===================================
Setup (slow), hold (fast)           +0.452 ns, +0.097 ns
Setup with the metal fill drawn in  +0.169 ns
Core clock insertion, skew          2.341 ns, 0.267 ns
Utilization over the L              53.1%
Power at the peak workload          144.3 mW
IR drop at peak, VDD and VSS        0.86%, 0.62%
Current density at 1.25 times peak  worst Metal1 rail at 57.3% of the
                                    allowed
=================================== ===================================

Note that the run's ``make signoff-record`` ended with ``signoff: FAIL in
sign-off`` although sign-off had passed, because the target looked for
``SIGNOFF PASS`` alone on a line. Commit ``5a82cd2`` reads the first words of
the verdict, and the whole run was not repeated with it. The kit's extra DRC
rules were not run on release 1.0.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which applies no LMS step shift below 2
because shifts 0 and 1 never converge (specification, sections Step sizes and
ECO 1: step floor). The ECO was made as a scripted stage on release 1.0's
routed database. It added 20 cells in the fill beside their fan-in and fan-out
and rerouted 57 nets, one leaf clock net among them and no clock trunk. No
release cell was moved, removed or resized.

A clean clone of commit ``bbce1d3``, updated to ``c544c39`` after a first
sign-off failed on the power workload's name, ran ``make signoff-record`` in
102 minutes (run release-1.1). The ECO layout gave SIGNOFF PASS with 30
checks and passed every project check, and release 1.0 gave SIGNOFF PASS again
with 29 checks. ``make release`` at commit ``c9bda01`` gave SIGNOFF PASS with
31 checks. Setup, hold, power and IR drop equal release 1.0's, because the
patch lies off every worst path. The record is
`runs/eco1-step-floor.rst <../runs/eco1-step-floor.rst>`_.

Because releases 1.0 and 1.1 read the same ``ID``, the host cannot tell from
the register whether a part applies the floor (interface, section Registers).

Release 1.2
-----------

Release 1.2 (``ID`` 0xDF12) is a new layout of the 128-tap die with release
1.1's function. ECO 1's step floor is synthesized from the RTL, and 55,147
decap cells are placed by region from the budget of the power integrity guide
(section Decoupling capacitance). The outline, pad ring and pin order are those
of releases 1.0 and 1.1.

A clean clone of commit ``bed47bb`` ran ``make signoff-record`` and ``make
release`` (run release-1.2). They gave SIGNOFF PASS with 30 and 31 checks, all
17 project checks passed, and ``signoff/pending`` was empty. The record is
`runs/release-1.2.rst <../runs/release-1.2.rst>`_.

=================================== ===============================================
Figure (run release-1.2)            Release 1.2
=================================== ===============================================
Setup (slow), hold (fast)           +0.535 ns, +0.097 ns
Setup with the metal fill drawn in  +0.169 ns
Core clock insertion, skew          2.609 ns, 0.523 ns
Utilization over the L              53.0%
Die                                 2,801.28 x 2,706.48 um, frozen, at most
                                    7,581,700 um2
IR drop at 1.25 times peak          1.10% on VDD, 0.78% on VSS
Current density at 1.25 times peak  worst Metal1 rail at 61.4% of the allowed
First-order droop (60 mV)           hub 59.2, north-west 50.2, south-east 56.4,
                                    SRAM strips 55.3 mV
=================================== ===============================================

Release 1.2 has these known limits:

* The kit's extra DRC rules fail release 1.2 on the recommended rules Pad.gR
  (1,394 markers) and Pad.kR (8,992 markers), from the grid's TopVia2 arrays
  under the 12 core supply bond pads (extra-rules-03). The mend changes the
  supply wiring in the ring, which release 1.2 keeps frozen, so release 1.2
  keeps its ring.
* The hub's droop of 59.2 mV leaves little room against 60 mV.
* One decap cell placed by the routing stage (``decap_14319``) is missing from
  the routed layout, and the router's log does not say why.
* Sign-off's ``clock_skew_ns`` figure comes from the lockup latches of
  ``smp_clk``, for which the specification sets no skew target.

Rebuilding releases 1.0 to 1.2
------------------------------

The older releases are rebuilt from the trees of earlier commits, because
ECO 1's patch stage has left the mainline and its flow has changed since. The
tree is extracted with ``git archive`` into a build folder of its own. Each
target compares the final DEF with its recorded checksum and stops on a
mismatch.

============================ =========== =========================== ============================
Command                      Tree        Build folder                Result
============================ =========== =========================== ============================
``make release-1.0-rebuild`` ``89c4b82`` ``build/releases_1_0_1_1/`` release 1.0 to its GDS
``make release-1.1-rebuild`` ``89c4b82`` ``build/releases_1_0_1_1/`` release 1.0, ECO 1 on it and
                                                                     release 1.1's whole sign-off
``make release-1.2-rebuild`` ``bed47bb`` ``build/release_1_2/``      release 1.2 to its GDS
============================ =========== =========================== ============================

``make release-1.2-rebuild`` runs at eight threads, the count of release 1.2's
record run, because the placer and router repeat exactly only at a fixed
count.

In run release-1.1-rebuild both DEFs matched their checksums
(``7152a02b7d31`` and ``c93ff542d493``), and release 1.1 gave SIGNOFF PASS with
30 checks in 69 minutes. In run release-1.2-rebuild the DEF matched
``4e936a135dd9`` after 14 minutes from synthesis to GDS. The record of release
2.0 lists a later rebuild of each release, and every DEF matched again.

Release 2.0
-----------

Release 2.0 (``ID`` 0xDF20) is the derivative ``moorcroft_dfe_192``: the same
RTL at 192 feedback taps, with six FB slices and nine SRAMs. Its closure moved
the capture SRAM into the north-west arm beside FB 2's SRAM and delayed the
sample and SPI clocks to the core clock's latency. It also tightened the tree
builder's skew bound, kept the metal fill off the clock wires, kept a margin of
the capacitance limit for the fill, drew the decap needs from the derivative's
own placement, and took the grid's TopVia2 arrays out from under the supply bond
pads. The outline was frozen again at 2,801.28 x 3,114.72 um, with the 77 pads
on the same sides in the same order.

A clean clone of commit ``8717748`` ran ``make signoff-record THREADS=6
JOBS=12`` (run release-2.0). ``moorcroft_dfe_192`` gave SIGNOFF PASS with 29
checks and passed 16 of its 17 project checks. The clock-tree test failed on
planted faults sized for the 0.6 ns limit, and passed on the same layout once
they were resized (clock-tree-test-192b). ``make FB_TAPS=192 release`` in the
same clone gave SIGNOFF PASS on the release bars with 30 checks in 69 minutes
(run release-2.0-bars). Release 2.0 is not signed off as a whole until one
clean-checkout record run passes every check.

The same run built the 128-tap level with the current flow (run
release-2.0-128). It is release 1.2's netlist, byte for byte, in release 1.0's
frozen outline, with the clock trees, the fill margin, the fill's band around
the clock wires and the supply bond pads of release 2.0. It gave SIGNOFF PASS
with 29 checks and passed all 17 project checks.

Sign-off's lock check reads the lock from outside the repository, so it had
nothing to compare in the clone. It passes in the working tree.

The README gives release 2.0's targets against its figures, and
`runs/release-2.0.rst <../runs/release-2.0.rst>`_ gives each finding of the
closure with its cause, fix and figures.
