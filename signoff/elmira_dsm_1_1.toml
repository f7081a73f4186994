# Release 1.1: the functional ECO on release 1.0's finished layout (eco/core_side_reset.mk)
include = ["signoff/elmira_dsm.limits.toml", "signoff/elmira_dsm.common.toml"]
name = "elmira_dsm-1_1"
design = "build/eco/core_side_reset/source/design.json"

[files]
synth = "build/eco/core_side_reset/flow/results/1_synth.v"
odb = "build/eco/core_side_reset/flow/results/6_final.odb"
gds = "build/eco/core_side_reset/flow/results/6_final.gds"

[frozen]
start = "build/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["u_apb.u_core.*", "u_apb.acknowledge_toggle", "u_apb.response_data*", "u_apb.response_error"]
reason = "the ECO changes the next state of the core side's rst_n copy (u_apb.u_core.core_running and its first stage, renamed as the patched synthesis names them, with two new gates), and every register of the core side reads it: the counters, the mismatch map, the acknowledge toggle and the held answer"

# hand-off views of release 1.1
[[rebuilt]]
committed = "views/release_1_1/elmira_dsm.lef"
built = "build/eco/core_side_reset/flow/views/elmira_dsm.lef"

[[rebuilt]]
committed = "views/release_1_1/elmira_dsm_SS.lib"
built = "build/eco/core_side_reset/flow/views/elmira_dsm_SS.lib"

[[rebuilt]]
committed = "views/release_1_1/elmira_dsm_TT.lib"
built = "build/eco/core_side_reset/flow/views/elmira_dsm_TT.lib"

[[rebuilt]]
committed = "views/release_1_1/elmira_dsm_FF.lib"
built = "build/eco/core_side_reset/flow/views/elmira_dsm_FF.lib"

[[rebuilt]]
committed = "views/release_1_1/elmira_dsm_pins.txt"
built = "build/eco/core_side_reset/flow/views/elmira_dsm_pins.txt"

# reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync_core.u_first_stage", "u_rst_sync_core.u_second_stage", "u_rst_sync_dfe.u_first_stage", "u_rst_sync_dfe.u_second_stage"]
reason = "rst_n is asserted asynchronously and released through one two-stage synchronizer per clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_rst_sync_apb.u_first_stage", "u_rst_sync_apb.u_second_stage"]
reason = "presetn is asserted asynchronously and released through the pclk synchronizer"
