# High effort adds setup repair and places again around new logic. On the
# partition it took the placed worst slack from -38.7 to -22.3 ps for a run of
# under a minute.
set_effort high
