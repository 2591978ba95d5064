# Damage for the route check: m_axis_tready's budget names a port that does
# not exist, so the real port is left without an input delay
s/^set_input_delay {\*}\$core_side -max 4\.8 \[get_ports m_axis_tready\]/set_input_delay {*}$core_side -max 4.8 [get_ports m_axis_tready_missing]/
/-min 0\.0 \[get_ports m_axis_tready\]/d
