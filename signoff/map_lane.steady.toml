# The partition's power over the workload's steady window: from 1,628.5 ns, when the codebooks
# are loaded and all four lanes take a beat in every cycle, to the end of the run (doc/plan.rst,
# Power recovery). Only 'signoff run ... --only power' reads this file; the sign-off figure is
# the whole run's, in signoff/map_lane.toml.
include = "signoff/map_lane.toml"

[power]
from_ns = 1628.5
