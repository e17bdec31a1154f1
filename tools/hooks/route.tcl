# Messages that the route stage passes:
# - ANT-9700: the ASAP7 technology LEF has no antenna rules, which the antenna
#   check reports as an error. It still runs, and finds nothing.
# - GRT-0041: core and die are the same box, so the supply rails of the first
#   and last rows and the via stacks on them reach up to 23 nm past the edge.
# - DRT-9890: the LEF's density rules for M5 and Pad are for fill, which the
#   router does not lay.
check_run -allow {ANT-9700 GRT-0041 DRT-9890}
