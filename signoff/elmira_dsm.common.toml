# Modes, ports, power, scan and crossings, shared by the configuration of each release

# clk_dfe is clk_core divided by two in the same PLL, with its rising edges on clk_core's.
related_clocks = [["clk_core", "clk_dfe"]]

# At 117,000 cells the logic proofs and the layout decks take several times the default time-outs.
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The specification gives no budgets for the scan ports. In func they carry no data and are
# timed against clk_core like the DAC lanes; in shift every port gets a fifth of the scan period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port is driven by a BUFx4 and loads 3 fF, as the SDCs set them.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# Power from the workload run's full-load window. The chip feeds the M9 straps from a bump array
# of 43.2 um pitch: VDD bumps on every fourth VDD strap at 21.6 + 43.2 j um above the core
# origin, VSS bumps on every fourth VSS strap at 43.2 + 43.2 j um. Each bump is one source point
# at its strap's centre line.
[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
sources.VDD = [
  ["M9", 6.16, 23.76], ["M9", 49.36, 23.76], ["M9", 92.56, 23.76], ["M9", 135.76, 23.76], ["M9", 178.96, 23.76],
  ["M9", 6.16, 66.96], ["M9", 49.36, 66.96], ["M9", 92.56, 66.96], ["M9", 135.76, 66.96], ["M9", 178.96, 66.96],
  ["M9", 6.16, 110.16], ["M9", 49.36, 110.16], ["M9", 92.56, 110.16], ["M9", 135.76, 110.16], ["M9", 178.96, 110.16],
  ["M9", 6.16, 153.36], ["M9", 49.36, 153.36], ["M9", 92.56, 153.36], ["M9", 135.76, 153.36], ["M9", 178.96, 153.36],
  ["M9", 6.16, 196.56], ["M9", 49.36, 196.56], ["M9", 92.56, 196.56], ["M9", 135.76, 196.56], ["M9", 178.96, 196.56]
]
sources.VSS = [
  ["M9", 24.76, 45.36], ["M9", 67.96, 45.36], ["M9", 111.16, 45.36], ["M9", 154.36, 45.36], ["M9", 197.56, 45.36],
  ["M9", 24.76, 88.56], ["M9", 67.96, 88.56], ["M9", 111.16, 88.56], ["M9", 154.36, 88.56], ["M9", 197.56, 88.56],
  ["M9", 24.76, 131.76], ["M9", 67.96, 131.76], ["M9", 111.16, 131.76], ["M9", 154.36, 131.76], ["M9", 197.56, 131.76],
  ["M9", 24.76, 174.96], ["M9", 67.96, 174.96], ["M9", 111.16, 174.96], ["M9", 154.36, 174.96], ["M9", 197.56, 174.96]
]

# The flow swaps the flops for scan flops after floorplan and stitches 16 chains after
# placement, so the RTL has the scan ports but no chains.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# crossings (the reset pins' own entries are in each release's configuration)
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_sync_apb.u_second_stage", "u_rst_sync_core.u_second_stage"]
reason = "each domain's synchronized reset reaches the other APB side only through a sync_bit"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_apb.*"]
to = ["scan_out"]
reason = "the pclk scan chain ends on a scan_out port, which carries no data in functional operation; the chain is stitched by location, so its last register can be any pclk register of the APB block, among them those named by the qualified entries below, which is why this entry comes first (run 16's chain ends on u_apb.request_mask)"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge_toggle", "u_apb.request_toggle"]
reason = "the APB request and acknowledge toggles of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_write", "u_apb.request_mask"]
reason = "the request's address, direction and write mask are held from the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
reason = "the core side's answer is held from the acknowledge toggle until the next request"

# structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "writes only clear, and only the 20 MISMATCH_MAP bits of pwdata are ever read"

