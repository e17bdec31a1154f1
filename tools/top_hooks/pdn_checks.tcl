source tools/hooks/pdn_checks.tcl
