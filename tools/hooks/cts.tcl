# Repair after the tree at the same high effort as placement.
set_effort high
