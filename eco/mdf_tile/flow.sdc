source constraints/mdf_tile.flow.sdc
source eco/mdf_tile/egress.sdc
