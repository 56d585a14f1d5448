First whole sign-off run
========================

``signoff run signoff/moorcroft_dfe.toml`` (``-j 12``) ran on the routed layout
of commit 443d80f: the synthesized netlist of place-15, ``final.def`` of
route-10 and ``final.gds`` of gds-02, in ``func``, ``shift`` and ``bist`` at
the slow, typical and fast corners. The verdict is SIGNOFF FAIL. These lines
are from its report::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  placement    3 of 3 items passed
    FAIL  structure    5 of 6 items passed
            fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
    PASS  grid         11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    2 of 4 items passed
            fail unlisted/func: 782 crossings with no [[crossing]] entry: bist_mode (asynchronous) to u_core.u_bist_mode_sync.stage1 (clk_core), ...
    PASS  macros       11 of 11 items passed
    ERROR gatesim      10 of 11 items passed
            error final/build: ... flat.sv:46362:15: Wire inputs its own output, creating circular logic (wire x=x)
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        60 of 60 items passed
    PASS  clocks       27 of 27 items passed
    FAIL  sdc          25 of 31 items passed
            fail input_delay/func: smp_fld_sync, smp_i[0], smp_i[1] and 19 more: [3.25, 23.25] ns against the pin edge at slow_1p08V_125C (min at most 2, max at least 22)
            fail output_delay/func: out_dec[0], ... : [-1.25, 33.22] ns against the pin edge at slow_1p08V_125C (min at most 0, max at least 34.468)
    PASS  mutants      2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  rtl          7 of 7 items passed

Diagnosis and fixes
-------------------

============== ============================================================== =============================================
Item           Cause                                                          Fix
============== ============================================================== =============================================
structure      the five lockup latches of the scan chains were not listed     listed under [[allow]] with their reason
               as intended latches                                            (after the run, not judged yet)
crossings      no [[crossing]] entry had been written                          entries for the synchronizers, reset,
                                                                              qualified words and static BIST pins, written
                                                                              from the run's drafts (not judged yet)
gatesim,       the route stage joins each unconnected ADC pad's ``pad`` and    open: join only ``pad`` to the bond pad
power, ir      ``padres`` pins on one net, and the pad's model makes that a
               loop, so the netlist does not build in the simulator
sdc            the constraints set the pad budgets from the mean clock         open: set them from the clock itself, then
               arrival (``at_mean_arrival``), while at pads the limits count   repeat the clock tree and hold repair
               from the pin edge
============== ============================================================== =============================================

The slack check passed in every mode and corner with the budgets as written,
and ``clock_skew_ns`` read 0.641 ns, because it counts the lockup latches'
falling-edge clock pins; over the registers and SRAM pins the skew is
0.245 ns (route-10).

The decks ended after 42 minutes. LVS passed (26 of 26 items). DRC failed on
density and on one well marker::

    FAIL  drc          3 of 12 items passed, 2542 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/AFil.g2: 14 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M1Fil.h .. M5Fil.h: 2 to 8 windows of 800 um below 25% coverage
            fail rule/NW.b1: 1 of 'Min. PWell width between NWell regions (different net) is 1.8 um' at (1792.88, 524.25)
    PASS  lvs          26 of 26 items passed, 2505 s
    ERROR record       runs/signoff.csv has no row for moorcroft_dfe
    SIGNOFF FAIL moorcroft_dfe (not signed off): 22 passed; failed: gatesim, structure, crossings, power, ir, drc, sdc, record

The GDS of gds-02 has no Activ or GatPoly fill, which the fill script left out
for its run time, and its metal fill does not bring the windows over the SRAMs
to 25%. The NW.b1 marker is not diagnosed yet. The figures of the run:
setup slack 0.404 ns, hold slack 0.065 ns, die 7,454,500 um2, core
3,720,700 um2, cell area 1,109,400 um2 and 4.00 m of signal wire.
