# ECO 1 against release 1.0: what must stay as it was, and the ECO's own targets

# Only the patch may differ from the release 1.0 layout
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Sign-off counts no fill cell in these items, so the 28 fill cells that the patch cells replace
# need no exception (a list of them failed as names that match no change)
reason = "ECO 1 adds the step floor to the signed-off layout of release 1.0 and leaves the rest as it stands"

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
