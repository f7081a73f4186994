include = ["signoff/elmira_dsm.limits.toml", "signoff/elmira_dsm.common.toml"]
design = "design.json"

# The database to judge: the finished layout, or an earlier stage with -D stage=NAME
[vars]
stage = "6_final"

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/$stage.odb"
gds = "build/flow/results/6_final.gds"

# hand-off views, which make views copies into views/
[[rebuilt]]
committed = "views/elmira_dsm.lef"
built = "build/flow/views/elmira_dsm.lef"

[[rebuilt]]
committed = "views/elmira_dsm_SS.lib"
built = "build/flow/views/elmira_dsm_SS.lib"

[[rebuilt]]
committed = "views/elmira_dsm_TT.lib"
built = "build/flow/views/elmira_dsm_TT.lib"

[[rebuilt]]
committed = "views/elmira_dsm_FF.lib"
built = "build/flow/views/elmira_dsm_FF.lib"

[[rebuilt]]
committed = "views/elmira_dsm_pins.txt"
built = "build/flow/views/elmira_dsm_pins.txt"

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
