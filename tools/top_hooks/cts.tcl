source tools/hooks/cts.tcl
set_signoff_parts -noise_cures 0
