source flow/mdf_tile/eco_settings.tcl

# the repair times the egress budget of release 1.1
set eco_sdc eco/mdf_tile/flow.sdc
