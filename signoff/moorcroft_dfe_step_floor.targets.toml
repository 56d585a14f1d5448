# ECO 1 against release 1.0: what must stay as it was, and the ECO's own targets

# Only the patch may differ from the release 1.0 layout
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The fill cells that the patch cells replace, as the patch stage lists them in
# build/step_floor/layout/reports/removed_fill.txt
except = [
    "FILLER_257_1619", "FILLER_257_1623", "FILLER_259_1545", "FILLER_259_1553", "FILLER_260_1489",
    "FILLER_260_1513", "FILLER_260_1594", "FILLER_260_1598", "FILLER_260_1603", "FILLER_260_1611",
    "FILLER_260_1613", "FILLER_261_1480", "FILLER_261_1524", "FILLER_261_1625", "FILLER_261_1642",
    "FILLER_263_1626", "FILLER_264_1630", "FILLER_264_1638", "FILLER_273_1646", "FILLER_282_1488",
    "FILLER_282_1496", "FILLER_282_1502", "FILLER_282_1510", "FILLER_284_1509", "FILLER_285_1468",
    "FILLER_285_1472", "FILLER_285_1497", "FILLER_288_1474"
]
reason = "ECO 1 adds the step floor to the signed-off layout of release 1.0 and leaves the rest as it stands; the fill cells listed under except stood where the patch cells now stand"

# ECO 1's own targets, from the patch table before the patched layout was judged (specification,
# ECO 1). Sign-off's figures count logic cells, not fill.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch's 46 nets, and as many neighbours as the router may push aside
[[goal]]
figure = "nets_rerouted"
max = 92
