source tools/hooks/route.tcl
set_signoff_parts -noise_cures 0
