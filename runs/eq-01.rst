Equivalence of the placed netlist
=================================

Run eq-01 proves the netlist written after placement, with scan flops and repair buffers,
equal to the RTL.

Cause
-----

While the flow was brought up on a throwaway core, before the RTL compiled, the netlist after
the scan swap was reported different from the RTL at every register, first at the data input
``A_DIN[45]`` of an FF SRAM, though the same netlist before the swap passed.

The equivalence checker reads the pads' Liberty cells as boxes. The scan enable reaches
every scan flop through the ``scan_en`` pad, so the constant ``scan_en: 0`` of the job stopped at
the box, and the scan inputs were left free. A netlist with the scan enables tied to 0 by hand
still failed, because the clock gates then differed from the RTL's.

Fix
---

Both designs read the pads as plain wires, from a model in ``tools/``, and the pad library is
left out of the job. The stages of synthesis name the pads as cells, so the checker cannot read
them as hints, and the job runs without them.

=================== ===================== =====================
Netlist             Pads as Liberty cells  Pads as wires
=================== ===================== =====================
After synthesis     equivalent             equivalent
After placement     not equivalent         equivalent, 10 s
=================== ===================== =====================

Not checked
-----------

Glitches on clocks and resets are not looked for (``control_rule: off``). The scan chains are
not stitched yet, so each scan flop shifts its own output, and shift mode is not compared.
