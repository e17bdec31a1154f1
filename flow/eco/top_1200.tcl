source flow/eco/top_start.tcl
source flow/eco/top_powerup.tcl
source flow/eco/top_finish.tcl
