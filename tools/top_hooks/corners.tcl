source tools/hooks/corners.tcl
