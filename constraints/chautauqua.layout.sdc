# LAYOUT OF THE BASE TOP
# The sign-off constraints, and a limit on the upstream feedthroughs
source $::env(FLOW_DIR)/../constraints/chautauqua.func.sdc

# UPSTREAM FEEDTHROUGHS
# The base lane leaves upstream_symbol unread, so no check ends on these
# wires, yet the final revision's lane registers them on this top's routes.
# Each wire is held to the 150 ps of top wiring that the lane's budget
# allows. The input delay drops its reference register here, so that the
# limit counts from the pin and not from the clock tree's latency.
set_input_delay -clock core_clk -max 420 [get_ports {upstream*_symbol[*]}]
set_max_delay 570 -from [get_ports {upstream*_symbol[*]}] -to [get_pins {u_lane*/upstream_symbol[*]}]
