bist-netlist-1.0: memory BIST on the final netlist of release 1.0
================================================================

``make bist-netlist`` ran on the final netlist of release 1.0
(``build/flow/final.v`` of commit ``e873e8f``, after the repair stage), in
the simulator in four states from unknown registers and SRAM words, with the
kit's cell, pad and SRAM models. It ran once with good SRAMs and then once
for each of the seven SRAMs with one stuck bit. The stuck bit comes from
``tests/sram_64x64_fault.sv`` and ``tests/sram_256x64_fault.sv``, which take
the place of the kit's SRAM modules, keep the contents in the kit's array
model and write the stuck value into that cell at every falling clock edge.
Each run resets the die, raises ``bist_mode`` half a cycle before a
``clk_core`` edge, counts the edges to ``bist_done``, and reads ``STATUS``
and ``BIST_FAIL_MAP`` over SPI twice after the run.

=============== ======== ===== ===== ================ ========== ===========
SRAM            Word     Bit   Stuck ``bist_done``     ``bist_fail`` ``BIST_FAIL_MAP``
=============== ======== ===== ===== ================ ========== ===========
none            --       --    --    2,577 cycles      0          0x0000
FF SRAM 0       0        0     0     2,577 cycles      1          0x0001
FF SRAM 1       63       63    1     2,577 cycles      1          0x0002
FB SRAM 0       9        12    0     2,577 cycles      1          0x0004
FB SRAM 1       21       37    0     2,577 cycles      1          0x0008
FB SRAM 2       40       50    1     2,577 cycles      1          0x0010
FB SRAM 3       55       1     0     2,577 cycles      1          0x0020
Capture SRAM    200      29    0     2,577 cycles      1          0x8000
=============== ======== ===== ===== ================ ========== ===========

The run time seen is 2,577 ``clk_core`` edges from the ``bist_mode`` pin
(18.812 us at 7.299 ns), the 2,575 cycles of the specification's section
Memory BIST behind the two synchronizer stages, in every run. ``bist_fail``
stayed low until ``bist_done`` in the good run, and in each faulty run exactly
one SRAM model reported the planted fault. The run with FF SRAM 0 ended::

    sram: bist_tb.dut.u_core.g_ff[0].u_slice.u_sram.u_macro: bit 0 of word 0 stuck at 0
    bist: 9.256 us: bist_mode 1
    bist: 28.069 us: bist_done 2577 clk_core cycles (18.812 us) after bist_mode, bist_fail 1
    bist: 33.718 us: read 0016 = 0001 status 80
    bist: 41.368 us: BIST_FAIL_MAP 0001 as expected
    BIST PASS

``make bist-mutants`` ran in the same ``make signoff`` on copies of the RTL:
the three SRAM wrapper mutants failed with ``bist_fail 0 at bist_done`` and
the flush one cycle short with ``bist_done rose 2576 clk_core cycles after
bist_mode``, while the unchanged RTL passed with each fault.

Not covered: coupling and address faults, faults on the functional port, and
BIST entered with symbols in flight on the netlist (the bench's ``bist`` run
covers that on RTL and, in sign-off's gate simulation, on both netlists).
