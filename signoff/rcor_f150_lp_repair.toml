# Release 1.5: the port repairs on release 1.3, laid out anew with release 1.3's flow
include = "signoff/rcor_f150_lp.limits.toml"
design = "build/lp_repair/src/design.json"

[vars]
repair = "build/lp_repair/flow"
grade = "build/f150/flow"

[files]
synth = "$repair/orfs/results/ihp-sg13g2/rcor/base/1_2_yosys.v"
odb = "$repair/final.odb"
gds = "$repair/final.gds"

# Drop-in footprint: the die, the pins and their order of release 1.2
[frozen]
start = "$grade/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 is a new layout of the grade, so only its footprint is held to release 1.2's, which release 1.3 kept"

# Release 1.3's goals: the worst setup slack may lose at most 25 ps against release 1.2 (S12,
# +0.109 ns at the slow corner), and the worst hold slack at most 10 ps (S12, +0.037 ns at the
# fast corner).
[[goal]]
figure = "setup_slack_ns"
min = 0.084

[[goal]]
figure = "hold_slack_ns"
min = 0.027

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/f150/rcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcor_shift.sdc"]

# Ports that the specification's limits leave out: clocks, resets and scan in both modes
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Shift mode: the scan ports' tester budgets, and the functional ports at their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_cfg to clk_core"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field above bit 15, so these write data bits are ignored (interface, Register map)"

# Scan, added after placement
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains, their lockup latches and the scan enable tree are stitched after detailed placement"

# Crossings between clk_cfg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request_toggle_q", "u_cdc.response_toggle_q"]
reason = "the request and response toggles each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_read_q", "u_cdc.request_addr_q", "u_cdc.request_command_q", "u_cdc.request_centre_q", "u_cdc.request_tiles_q", "u_cdc.response_data"]
reason = "request and response registers are held from before their toggle flips until the handshake closes, and are taken on the synchronized toggle"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "each reset is asserted at once and released through two flops of each clock that it reaches, and the other domain registers its received copy once more before any logic reads it"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "in scan_mode the reset synchronizers are bypassed and the tester holds both resets still while it shifts"

# Hand-off views: the committed small views equal the ones that make handoff builds from the run
[[rebuilt]]
committed = "handoff/1.5/rcor.lef"
built = "$repair/handoff/rcor.lef"

[[rebuilt]]
committed = "handoff/1.5/rcor_*.lib"
built = "$repair/handoff/rcor_*.lib"

[[rebuilt]]
committed = "handoff/1.5/rcor_*.sdc"
built = "$repair/handoff/rcor_*.sdc"

# Each repair's bench run must fail with the released form of that repair put back
[[fault]]
patch = "repair/faults/lp/framing_view.patch"
fails = "bench:run/test=framing_edge"

[[fault]]
patch = "repair/faults/lp/window_wait.patch"
fails = "bench:run/test=window_wait"
