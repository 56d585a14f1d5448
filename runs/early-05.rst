Derate of the analog pads
=========================

Runs early-04 to early-06 ran ``make early`` on the placed DEF with the sign-off configuration that
reads the kit's pad Liberty at each corner.

Cause
-----

In early-04, on the DEF of place-07, the checks constrained and exceptions passed, and sdc failed
in every mode on the eight ADC pads::

    fail derate/func: g_pad_adc_nc[0].u_pad, g_pad_adc_nc[1].u_pad, g_pad_adc_nc[2].u_pad and 5 more: derated 5%, with a typical view only (at least 10% each way)

The kit's analog pad has a single pad-to-pad arc of 1000 ns, the same in the library of every
corner. Sign-off finds the same delay at the slow, typical and fast corners, so it takes the pad
for a cell with only a typical view, which must be derated by at least 10% each way.

Fix
---

``constraints/board.sdc`` derates the analog pads, found by their cell, by 10% early and late. The
pads have no connection in this revision, and the layout's own pad Liberty has no analog pad, so
the derate changes no path.

=========== ========= =============== ===============================
Run         DEF of    Verdict         Checks
=========== ========= =============== ===============================
early-04    place-07  SIGNOFF FAIL    sdc 28 of 31
early-05    place-10  SIGNOFF PARTIAL lock, sdc 31 of 31, constrained
                                      26 of 26, exceptions 3 of 3
early-06    place-12  SIGNOFF PARTIAL as early-05
=========== ========= =============== ===============================

The kit's pad Liberty and the platform's differ only in the analog pad, a table template and the
``dont_touch`` and ``dont_use`` marks of the supply pads, so the layout and sign-off time the
other pads alike.

Not checked
-----------

An early run judges neither slack nor legal placement, clock latencies or what a port delay counts
from. Sign-off notes that ``bist_mode`` and ``rst_n`` are timed by their ``set_max_delay`` alone,
with no port budget.
