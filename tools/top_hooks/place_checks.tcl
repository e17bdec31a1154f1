source tools/hooks/place_checks.tcl
