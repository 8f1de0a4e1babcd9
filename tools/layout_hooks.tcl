# Layout tool settings

# Crosstalk cures
# The router's repair buffers nets into and over hardened blocks, resets and long nets against
# crosstalk, which no sign-off limit asks for. At the top's global route that was 2,011 buffers
# on nets that met every slew, capacitance and fanout limit. The database keeps the setting.
set_signoff_parts -noise_cures 0

# Port buffers
# Without the cures, setup repair took the lone buffers off two inputs, and sign-off wants a
# buffer at every port that switches.
set_opt_config -keep_port_buffers 1

# Hold repair
# By default hold repair also pads ends that already meet the margin: at the top's global
# route that took 963 buffers where 115 reached the same worst slack.
set hold_repair_options {-hold_missed_only}
