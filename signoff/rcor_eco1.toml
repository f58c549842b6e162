# Release 1.1: the CLEAR collision ECO on release 1.0's routed database
include = "signoff/rcor.limits.toml"
design = "build/eco/src/design.json"

[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/orfs/results/ihp-sg13g2/rcor/base/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Frozen: release 1.0's final database
# The exceptions are the cells that the patch leaves driving nothing and sweeps (the old counter and
# clock-enable cones, with their repair buffers), and u_sequencer/clear_q, which 1.1 no longer has;
# the clock tree loses that one sink. Names as the check prints them, from run E1.
[frozen]
start = "$flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_142_", "_143_", "_144_", "_145_", "_146_", "_147_", "_148_", "_149_", "_150_", "_151_", "_152_",
  "_153_", "_154_", "_155_", "place24832", "u_result/_347_", "u_result/_348_", "u_result/_349_",
  "u_result/_350_", "u_result/_351_", "u_result/_352_", "u_result/_353_", "u_result/_354_",
  "u_result/_355_", "u_result/_356_", "u_result/_357_", "u_result/_358_", "u_result/_359_",
  "u_result/_360_", "u_result/_361_", "u_result/_362_", "u_result/_363_", "u_result/_364_",
  "u_result/_365_", "u_result/_366_", "u_result/_367_", "u_result/_368_", "u_result/_369_",
  "u_result/_370_", "u_result/_371_", "u_result/_372_", "u_result/_373_", "u_result/_374_",
  "u_result/_375_", "u_result/_376_", "u_result/_379_", "u_result/_380_", "u_result/_381_",
  "u_result/_382_", "u_result/_383_", "u_result/_384_", "u_result/_385_", "u_result/_386_",
  "u_result/_387_", "u_result/_388_", "u_result/_389_", "u_result/_390_", "u_result/_392_",
  "u_result/_393_", "u_result/_394_", "u_result/_395_", "u_result/_396_", "u_result/_397_",
  "u_result/_398_", "u_result/_399_", "u_result/_400_", "u_result/_401_", "u_result/_402_",
  "u_result/_403_", "u_result/_404_", "u_result/_405_", "u_result/_406_", "u_result/_407_",
  "u_result/_408_", "u_result/_409_", "u_result/_410_", "u_result/_411_", "u_result/_412_",
  "u_result/_413_", "u_result/_414_", "u_result/_416_", "u_result/_557_", "u_result/_558_",
  "u_result/_559_", "u_result/_560_", "u_result/_561_", "u_result/_562_", "u_result/_563_",
  "u_result/place19504", "u_result/place19505", "u_result/place21196", "u_result/place21197",
  "u_sequencer/_1917_", "u_sequencer/_2213_", "u_sequencer/clear_q$_DFF_PN0_",
  "u_sequencer.clear_q$_DFF_PN0_"
]
reason = "cells of the replaced cones, swept because they drive nothing, and the register that release 1.1 removes, with its clock tree sink"

# Targets of the ECO, set from the cone estimate of scripts/eco/cone_patch.py before the first
# physical run (125 cells copied, 94 cells of the old cones left without loads, 1 register removed)
# Added cells: the copied cones and at most 15 fanout or hold buffers and diodes.
[[goal]]
figure = "cells_added"
max = 140

# Removed cells: the swept cones and the removed register, with a few spare.
[[goal]]
figure = "cells_removed"
max = 105

# No frozen cell may move or change size: the new cells are legalized around locked ones.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Rerouted nets: the new and changed nets of the cones (191 at the patch) and the router's
# neighbours, which incremental detailed routing may also take up.
[[goal]]
figure = "nets_rerouted"
max = 400

# Setup may lose at most 25 ps against release 1.0 (S10, +0.328 ns at slow), a third of a percent of
# the period, since the patch touches no critical path.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.303

# No corner's worst hold may be worse than release 1.0's (S10: +0.0057 fast, +0.0293 typical,
# +0.0674 slow, the same in both modes).
[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.0057

[[goal]]
figure = "hold_slack_func_typ_1p20V_25C_ns"
min = 0.0293

[[goal]]
figure = "hold_slack_func_slow_1p08V_125C_ns"
min = 0.0674

[[goal]]
figure = "hold_slack_shift_fast_1p32V_m40C_ns"
min = 0.0057

[[goal]]
figure = "hold_slack_shift_typ_1p20V_25C_ns"
min = 0.0293

[[goal]]
figure = "hold_slack_shift_slow_1p08V_125C_ns"
min = 0.0674

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rcor_func.sdc"]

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
reason = "each reset is asserted at once and released through two flops of each clock that it reaches"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_cfg_n"]
reason = "in scan_mode the reset synchronizers are bypassed and the tester holds both resets still while it shifts"

# Hand-off views of release 1.1: the committed small views equal the ones built from the ECO
[[rebuilt]]
committed = "handoff/1.1/rcor.lef"
built = "$eco/handoff/rcor.lef"

[[rebuilt]]
committed = "handoff/1.1/rcor_*.lib"
built = "$eco/handoff/rcor_*.lib"

[[rebuilt]]
committed = "handoff/1.1/rcor_*.sdc"
built = "$eco/handoff/rcor_*.sdc"

# The collision run must fail on release 1.0's counters
[[fault]]
patch = "eco/faults/frozen_counters.patch"
fails = "bench:run/test=clear"
