Views that sign-off reads
=========================

Runs place-01, early-01, place-02 and place-03 brought the placed DEF to a form that
``signoff run --early`` reads.

Cause
-----

The first flow read the kit's own LEF and Liberty from ``$PDK_ROOT/ihp-sg13g2/libs.ref``. Sign-off
reads the platform's views in ``$FLOW_HOME/platforms/ihp-sg13g2``, whose technology LEF names
its via rules otherwise. It could not read the DEF of place-01, whose vias named the rule
``viaTop1Array`` of the kit's LEF, and every check that reads the layout failed.

Fix
---

The layout now reads the platform's LEF and Liberty, as sign-off does, and synthesis the
platform's standard cells and SRAMs. The platform's pad Liberty has no analog pad, which the
layout links from its LEF alone and synthesis takes from the kit's library.

The bond pads of the platform then gave each signal port a terminal on TopMetal2. The pad ring
step removes those terminals and puts each port's terminal on the Metal5 shape of its pad's
``pad`` pin, which keeps every signal on Metal1 to Metal5 (place-03). It also marks the nets
between pads and ports as not to be touched, after repair had put a buffer in the core on each
output and 22 ns of wire before the 10 pF load.

=================== =========== ============ ===========
Figure, func slow   place-01    place-02     place-03
=================== =========== ============ ===========
WNS                 -2.033 ns   -3.478 ns    -1.525 ns
TNS                 -43.455 ns  -3127.066 ns -254.944 ns
Hold                -0.669 ns   -0.663 ns    -0.663 ns
=================== =========== ============ ===========

The TNS of place-02 comes from recovery paths from ``rst_n`` into every register. The reset
bypass of ``dfe_reset_sync`` is a choice in the RTL, which synthesis builds of gates, so the case
analysis of ``test_mode`` does not cut the path from ``rst_n`` to the registers. The
same path stands in every placement and moves by several nanoseconds between draws.

Not checked
-----------

``signoff/moorcroft_dfe.toml`` gives no pad Liberty, so in early-01 no clock reached a register.
early-02 and early-03 ran in a scratch copy of the project with a ``[[corner]]`` entry for each
corner that names the platform's pad Liberty as ``extra_lib``. There the checks constrained and
exceptions pass, and sdc fails only because the limits give no port budgets for ``shift``.
