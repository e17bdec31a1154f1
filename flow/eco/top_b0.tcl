source flow/eco/top_start.tcl

# The register file's pins of the flag's inputs, as the point at which the
# inputs are tapped.
set read_clear [find_net u_regfile.status_read_clear]
set read_data [register_flop {u_regfile.core_rdata\[25\]$_*}]
set read_data_input [[$read_data findITerm D] getNet]
set regfile {0 0}
foreach point [list [net_source_xy $read_clear] [iterm_xy [$read_data findITerm D]] [iterm_xy [[register_flop {u_regfile.peak_update$_*}] findITerm QN]]] {
    lset regfile 0 [expr {[lindex $regfile 0] + [lindex $point 0] / 3}]
    lset regfile 1 [expr {[lindex $regfile 1] + [lindex $point 1] / 3}]
}

set prefix u_regfile.peak_seen
set gates 0
set chain_flag {gen_column\[0\].u_column.gen_status\[%d\].gen_*.flags\[0\]$_*}
set peak_any {}
set chains [register_count $chain_flag]
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend peak_any [register_net [format $chain_flag $chain] 1 $regfile $prefix.peak_any_$chain]
}
if {[llength $peak_any] != 8} {
    error "eco: found peak_any of [llength $peak_any] chains"
}
set peak_update [register_net {u_regfile.peak_update$_*} 1 $regfile $prefix.update]
set release_stages [register_count {release_delay\[%d\]$_*}]
set reset [register_net "release_delay\\\[[expr {$release_stages - 1}]\\\]\$_*" 0 $regfile $prefix.reset]

# STICKY PEAK FLAG
# The gates of the specification's table, each from the group nearest the
# pins that it joins. The flag lives in the register file, so each input is
# tapped at its pin nearest the register file. The spare flop stores the
# flag's complement, so its QN is peak_seen and its D is next_n | rst.
proc taps {nets} {
    return [lmap net $nets {tap_xy $net $::regfile}]
}

set any_low [new_net $prefix.any_low]
wire_spare [take_spare OR4x1 [taps [lrange $peak_any 0 3]] [$any_low getName]] \
    [dict create A [lindex $peak_any 0] B [lindex $peak_any 1] C [lindex $peak_any 2] D [lindex $peak_any 3]] Y $any_low
set any_high [new_net $prefix.any_high]
wire_spare [take_spare OR4x1 [taps [lrange $peak_any 4 7]] [$any_high getName]] \
    [dict create A [lindex $peak_any 4] B [lindex $peak_any 5] C [lindex $peak_any 6] D [lindex $peak_any 7]] Y $any_high
set any [new_net $prefix.any]
wire_spare [take_spare OR2x2 [concat [taps [list $any_low $any_high]] [list $regfile]] [$any getName]] \
    [dict create A $any_low B $any_high] Y $any
set keep_n [new_net $prefix.keep_n]
wire_spare [take_spare INVx1 [taps [list $read_clear]] [$keep_n getName]] [dict create A $read_clear] Y $keep_n
incr gates 4

set flop [take_spare SDFHx1 [list $regfile] u_regfile.peak_seen]
set peak_seen [[$flop findITerm QN] getNet]
set next_n [new_net $prefix.next_n]
wire_spare [take_spare AOI22x1 [concat [taps [list $peak_update $any $keep_n]] [list [spare_xy $flop]]] [$next_n getName]] \
    [dict create A1 $peak_update A2 $any B1 $peak_seen B2 $keep_n] Y $next_n
set next [new_net $prefix.next_inverted]
wire_spare [take_spare OR2x2 [concat [taps [list $next_n $reset]] [list [spare_xy $flop]]] [$next getName]] \
    [dict create A $next_n B $reset] Y $next
wire_spare $flop [dict create D $next] {} {}
touch $peak_seen
incr gates 2

# The read data register takes the flag at a STATUS read, where bit 25 of
# its present input is 0.
set read_pin [iterm_xy [$read_data findITerm D]]
set read [new_net $prefix.read]
wire_spare [take_spare AND2x2 [concat [taps [list $read_clear]] [list [spare_xy $flop] $read_pin]] [$read getName]] \
    [dict create A $read_clear B $peak_seen] Y $read
set bit [new_net u_regfile.core_rdata_next_25]
set gate [take_spare OR2x2 [list [net_source_xy $read] [net_source_xy $read_data_input] $read_pin] [$bit getName]]
move_pin [$read_data findITerm D] $bit
wire_spare $gate [dict create A $read B $read_data_input] Y $bit
trace_record $read_data_input $read_data D
incr gates 2
puts "eco: $gates spare gates and one spare flop in groups [lsort -integer -unique [lmap inst $::eco_used {spare_group $inst}]]"

source flow/eco/top_powerup.tcl
source flow/eco/top_finish.tcl
