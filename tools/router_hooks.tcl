# read by the layout scripts after each stage loads its database

# the router buffers nets over and into hardened blocks against crosstalk, which no sign-off limit
# asks for; at the top that took 23,000 buffers at global route
set_signoff_parts -noise_cures 0
