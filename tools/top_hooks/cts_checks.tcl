source tools/hooks/cts_checks.tcl
