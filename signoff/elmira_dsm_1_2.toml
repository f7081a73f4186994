# Release 1.2: the functional ECO on release 1.1's finished layout (eco/reset_entry.mk)
include = ["signoff/elmira_dsm.limits.toml", "signoff/elmira_dsm.common.toml"]
name = "elmira_dsm-1_2"
design = "build/eco/reset_entry/source/design.json"

[files]
synth = "build/eco/reset_entry/flow/results/1_synth.v"
odb = "build/eco/reset_entry/flow/results/6_final.odb"
gds = "build/eco/reset_entry/flow/results/6_final.gds"

[frozen]
start = "build/eco/core_side_reset/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["u_rst_sync_core.u_second_stage", "u_rst_sync_dfe.u_second_stage", "u_rst_sync_apb.u_second_stage"]
reason = "the ECO ties the asynchronous set of the three reset synchronizers' second flops high, so each synchronized reset falls on a clock edge; their set pins move from the reset pins' nets to tie cells"

# hand-off views of release 1.2
[[rebuilt]]
committed = "views/release_1_2/elmira_dsm.lef"
built = "build/eco/reset_entry/flow/views/elmira_dsm.lef"

[[rebuilt]]
committed = "views/release_1_2/elmira_dsm_SS.lib"
built = "build/eco/reset_entry/flow/views/elmira_dsm_SS.lib"

[[rebuilt]]
committed = "views/release_1_2/elmira_dsm_TT.lib"
built = "build/eco/reset_entry/flow/views/elmira_dsm_TT.lib"

[[rebuilt]]
committed = "views/release_1_2/elmira_dsm_FF.lib"
built = "build/eco/reset_entry/flow/views/elmira_dsm_FF.lib"

[[rebuilt]]
committed = "views/release_1_2/elmira_dsm_pins.txt"
built = "build/eco/reset_entry/flow/views/elmira_dsm_pins.txt"

# reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync_core.u_first_stage", "u_rst_sync_dfe.u_first_stage"]
reason = "rst_n presets the first flop of one two-stage synchronizer per clock, whose second flop asserts and releases the synchronized copy on clock edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_rst_sync_apb.u_first_stage"]
reason = "presetn presets the first flop of the pclk synchronizer, whose second flop asserts and releases the synchronized copy on clock edges"
