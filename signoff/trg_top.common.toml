# ============================================================================
# trg_top.common.toml : modes, macros, ports and crossings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trg_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trg_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened tile
# ----------------------------------------------------------------------------

# The testbench's SRAM models take injected faults and check the quiet
# cycles around each change of a BIST enable.
[[macro]]
name  = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"

[[macro]]
name = "trg_tile"
lef  = "build/trg_tile/views/trg_tile.lef"
gds  = "build/trg_tile/final.gds"
lib  = { slow = "build/trg_tile/views/trg_tile_slow.lib", typical = "build/trg_tile/views/trg_tile_typ.lib", fast = "build/trg_tile/views/trg_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flops and stitched by location in the layout flow"

# ----------------------------------------------------------------------------
# Port budgets beside the locked ones
# ----------------------------------------------------------------------------

# The locked budgets name the functional mode. Shift mode keeps the same
# budgets on the functional ports, and the scan ports follow the clock of
# their chain (chain 3 is on clk_reg).

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.3]

[[timing.port]]
name     = "smp_*"
modes    = ["shift"]
input_ns = [0.0, 2.7]

[[timing.port]]
name      = "trig_*"
modes     = ["shift"]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# Over 10,000 cells the extra rules run on one core for hours on this die;
# a release run leaves them out at this size as well.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_acq_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset ports, released through a reset synchronizer in each clock that sees them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs*access_request", "u_regs*access_ack"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_host.host_addr", "u_regs.u_host.host_we", "u_regs.u_host.host_wdata", "u_regs*access_rdata*", "u_regs*access_count*"]
reason = "held from before the request or acknowledge rises until it falls, and copied on the synchronized edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_log*pass_request", "u_log*u_pass.acknowledge"]
reason = "request and acknowledge levels of the memory test's four-phase hand-over to the port B pass"

[[crossing]]
scheme = "qualified"
from   = ["u_log*u_pass.fail"]
reason = "pass fail bits, held from before the acknowledge rises until the request falls, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan data, which only scan flops read and only while scan_en is 1 in the shift mode"
