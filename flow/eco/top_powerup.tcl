# POWER-UP FIX
# The request into the core's synchronizer and the next state of csr_ack are
# each ANDed with csr_req, by a spare AND from the group nearest the register
# that it feeds. csr_req is tapped behind its port buffer, on the net of its
# buffer tree nearest that register. The new nets are named after the
# registers, and the nets that lose the registers' D pins are traced ones.
set port_request [find_net csr_req]
set fixed 0
foreach {pattern name} {
    {u_regfile.u_req_sync.meta$_*} u_regfile.u_req_sync.request_qualified
    {u_csr_port.csr_ack$_*} u_csr_port.csr_ack_qualified
} {
    set flop [register_flop $pattern]
    set data [$flop findITerm D]
    set point [iterm_xy $data]
    set present [$data getNet]
    set request [carried_net $port_request 1 1 $point]
    if {$request eq ""} {
        error "eco: no net carries csr_req behind its port"
    }
    trace_record $request [[driver_of $request] getInst] Y
    trace_record $present $flop D
    set qualified [new_net $name]
    set gate [take_spare AND2x2 [list [tap_xy $present $point] [tap_xy $request $point] $point] $name]
    move_pin $data $qualified
    wire_spare $gate [dict create A $present B $request] Y $qualified
    incr fixed
}
puts "eco: the power-up fix takes $fixed spare gates"
