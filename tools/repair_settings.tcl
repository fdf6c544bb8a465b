# The repairs would buffer every net into or over a partition against crosstalk, which no limit of the
# specification asks for: at global routing that took 10,900 buffers and left the routes overflowing. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
