include = "signoff/gienah_fpr.limits.toml"
design = "design.json"
patience = 4

# The final files come from the ECO's second round. -D variant=base judges the routed database before the
# ECO, -D variant=eco the first round's result, and -D variant=eco3 that of a third round (make eco3).
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/ihp-sg13g2/gienah_fpr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/gienah_fpr/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/gienah_fpr/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's extra DRC rules are left out, as in a release run of a block over 10,000 cells. With them the
# deck ran for over 80 minutes on this die and had not ended.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "func_fresh"
sdc = ["flow/sdc/func_fresh.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "shift_fresh"
sdc = ["flow/sdc/shift_fresh.sdc"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers and weight halves are 32-bit words, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the interface specification ignores the protection type"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["disp_hsync", "disp_vsync", "disp_de"]
stages = 3
reason = "panel timing inputs, asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_core.stage_q", "u_rst_core_apb.stage_q"]
modes = ["func", "func_fresh"]
reason = "core reset port, synchronized into clk and apb_pclk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_rst_apb.stage_q", "u_rst_apb_core.stage_q"]
modes = ["func", "func_fresh"]
reason = "APB reset port, synchronized into apb_pclk and clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift", "shift_fresh"]
reason = "test_mode bypasses both reset synchronizers, so in scan test the reset ports drive every register's reset directly; the tester holds them steady through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req_q", "u_apb_regs.snap_req_q", "u_apb_regs.weight_req_q",
        "u_apb_regs.u_core.cfg_ack", "u_apb_regs.u_core.snap_ack", "u_apb_regs.u_core.weight_ack"]
reason = "four-phase handshake levels of the settings, the status snapshot and the weight access"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_hold_q", "u_apb_regs.weight_hold_q"]
reason = "settings and weight request held in apb_pclk while the request level crosses, loaded in clk after it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_core.snap_hold", "u_apb_regs.u_core.weight_rdata"]
reason = "status snapshot and read word held in clk while the acknowledge crosses, loaded in apb_pclk after it"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "test=workload"
