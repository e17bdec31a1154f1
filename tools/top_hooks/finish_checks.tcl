source tools/hooks/finish_checks.tcl
