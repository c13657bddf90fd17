# ============================================================================
# stripe_splitter_16.toml : sign-off configuration of the 16-lane derivative
# ============================================================================

include = "signoff/stripe_splitter_16.limits.toml"
design  = "designs/stripe_splitter_16.json"
patience = 4

# The build folder; another one is named with -D build=FOLDER.
[vars]
build = "build/stripe_splitter_16"

[files]
synth = "$build/synth/stripe_splitter.v"
odb   = "$build/final/stripe_splitter.odb"
gds   = "$build/final/stripe_splitter.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in scan shift
# ----------------------------------------------------------------------------

# The specification's port budgets carry no mode, while the locked limits
# state them for the functional mode alone. They hold in scan shift too.
[[timing.port]]
name      = "pix_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "trk_*"
modes     = ["scan_shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "egr_*"
modes     = ["scan_shift"]
output_ns = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# The specification gives the scan ports no budget. The tester is taken to
# allow half a nanosecond each way in both modes, as the constraints set.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Crossings between in_clk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["in_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_window.in_request", "u_window.core_request", "u_window.u_in_request_core.stage2", "u_window.u_core_request_in.stage2"]
reason = "window restart request and acknowledge levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_window.fill_gray", "u_window.release_gray"]
reason = "Gray-coded group pointers that step by one group at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.request_toggle", "u_config.ack_toggle"]
reason = "configuration request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_config.staged"]
reason = "staged pass entry, held in the ingress domain from the request toggle until the core acknowledges, and taken by the core only after the toggle has passed its synchronizer"

