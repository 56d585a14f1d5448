Feedback length from the first synthesis
========================================

The design was synthesized at every accepted feedback length with the same
RTL (commit of the datapath with the 16-entry output FIFO) and the slow
corner, and the cells were counted without buffers and ties.

======== ============ ========= ====== ==============
FB_TAPS  Logic cells  Registers SRAMs  Cell area um2
======== ============ ========= ====== ==============
128      52,656       8,004     7      809,933
160      59,137       8,807     8      901,989
192      65,163       9,610     9      1,015,307
224      71,587       10,413    10     1,082,708
======== ============ ========= ====== ==============

Each step of 32 taps adds one FB slice of about 6,300 cells and one SRAM.
The planned 32,000 cells are nearest at ``FB_TAPS`` = 128, which is therefore
the chosen value. Even there the design has 52,656 cells, 65% over the plan.
The plan assumed about 2,300 cells per FB slice and 4,500 per FF slice; the
slices come out at about 6,200 and 9,700, and registers are 46% of the logic
area, mainly the delay lines, the two-stage multiplier pipelines and the
quarter-word and result registers of the update. The miss is recorded as a
target that is not met; nothing was removed to reach the count.
