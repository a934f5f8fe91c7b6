# laypnr buffers the nets into and over hardened blocks and macros against crosstalk, which no limit of the
# sign-off asks for. At the top that took 11,000 buffers at the global route, so the cure is turned off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
