# Segmenter sign-off settings that both revisions share
#
# Each revision's configuration (segmenter.toml, segmenter_narrow.toml)
# includes this file and the locked limits, and adds its own files, outline
# and supply feed points.

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs of the kit
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement: by location in the base, in the base's order in the narrowed revision"

# Handshakes between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_settings.settings_acknowledge", "u_settings.fetch_request", "u_settings.status_request"]
reason = "four-phase handshake lines of the core, each into a two-flop synchronizer on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.settings_request", "u_apb.status_acknowledge"]
reason = "four-phase handshake lines of the APB side, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.holding_settings"]
reason = "holding registers stay still from commit until the acknowledge falls; the core loads them on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_settings.status_word"]
reason = "status and counters stay still while the request is high; the APB side loads them on its synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, released through reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "with scan_mode high each reset pin reaches its domain's flops through the synchronizer's bypass, and the tester holds it still while it shifts"

# Port budgets in the other mode
# The specification budgets the functional ports in func and the scan ports in
# shift. The ports stay timed in the other mode too, at the same figures, so
# that no endpoint is left open.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.55]

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 2.55]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Layout decks
# The block is over 10,000 cells, so its DRC runs the kit's main rules as a
# release does; the extra rules take over an hour on this core.
[decks]
extra_rules = false

# Setup margin kept through power recovery (doc/plan.rst, Power recovery,
# release 1.3) and at the 160 MHz grade of release 1.4: the worst setup slack
# stays at 0.10 ns or more, for a later metal change and the flow's own
# error. A goal, not a limit.
[[goal]]
figure = "setup_slack_ns"
min = 0.10
