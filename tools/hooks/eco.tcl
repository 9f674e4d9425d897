# The ECO may buy slack on its own few gates at a high price in area, since they are a tiny share
# of the block.
set_opt_config -area_per_period 30
