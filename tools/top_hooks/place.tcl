source tools/hooks/place.tcl

# The layout tool also buffers nets over hardened blocks against crosstalk,
# which no sign-off limit asks for. At the top's global route that took 11,958
# buffers on 10,327 nets and crowded the spine, so the cures stay off. The
# setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
