source tools/hooks/route_checks.tcl
