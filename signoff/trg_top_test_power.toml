# ============================================================================
# trg_top_test_power.toml : power of the top during a memory test
# ============================================================================

include = "signoff/trg_top.toml"

# The first memory test of test=mbist runs on good memories from cycle 4,512
# to about cycle 12,300 of the bench, and the window lies inside it. The
# functional power is that of trg_top.toml's workload run.
[power]
workload = "test=mbist"
from_ns  = 31000
to_ns    = 80000
