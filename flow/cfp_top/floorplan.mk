# tile channels and the ends of the spine, in um, and the utilization that sizes the spine
export TILE_CHANNEL = 10
export SPINE_END = 20
export SPINE_UTILIZATION = 0.5

# the spine of the RTL freeze, held so that the die stays at its goal while the top's logic grows a little
export FROZEN_SPINE = 10.53
export SPINE_UTILIZATION_MAX = 0.55
