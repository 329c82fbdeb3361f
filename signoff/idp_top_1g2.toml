include = ["signoff/idp_top_1g2.limits.toml", "signoff/idp_top.bumps.toml"]
design = "designs/idp_top_1g2.json"

[[mode]]
name = "func"
sdc = ["constraints/idp_top/func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/idp_top/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "idp_part"
lef = "build/idp_part_1g2/abstract/idp_part_1g2.lef"
gds = "build/idp_part_1g2/finish.gds"
lib = { slow = "build/idp_part_1g2/views/idp_part_1g2_ss.lib", typical = "build/idp_part_1g2/views/idp_part_1g2_tt.lib", fast = "build/idp_part_1g2/views/idp_part_1g2_ff.lib" }
report = "build/signoff/idp_part_1g2/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, so scan_in is read only by the layout's chains; scan_out is compared with the RTL, whose gates on test_mode hold every bit at 0 in functional use"

# PORTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte offset is ignored; the bridge starts its request in the setup phase on psel, and since every access takes at least four pclk cycles, pready is never high before the access phase"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_nw_reset.stage1", "u_nw_reset.stage2", "u_se_reset.stage1", "u_se_reset.stage2", "u_logic_reset.stage1", "u_logic_reset.stage2", "u_logic_reset.stage3"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through u_core_reset, which also clears the two arm synchronizers that release the partitions' reset and the three stages that release the top's own logic in the same cycle as the partitions' port register"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1", "u_apb_reset.stage2"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through u_apb_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the top's logic reset falls with rst_n through the clears of u_core_reset and u_logic_reset and is used synchronously, so its assertion may land on any edge; it is then held on every edge while rst_n is low, and its release comes only from the synchronizers"

[[crossing]]
scheme = "other"
from = ["presetn"]
modes = ["func"]
reason = "the synchronized APB reset falls with presetn through the clear of u_apb_reset and is used synchronously, so its assertion may land on any pclk edge; it is then held on every edge while presetn is low, and its release comes only from the synchronizer. Synthesis merges the synchronizer's test-mode select with the logic behind it, so presetn's own input of that select reaches the APB side's registers as well, and it selects nothing while test_mode is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.ack"]
reason = "the bridge's four-phase request and acknowledge, each through an idp_sync of two stages in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata"]
reason = "held by the APB side from before the request rises until the acknowledge is seen; the core side reads them only once the request has passed u_regs.u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_error"]
reason = "held by the core side from before the acknowledge rises until the request falls; the APB side reads them only once the acknowledge has passed u_apb.u_ack_sync"

# POWER
# The virus window of the workload run. Each partition instance takes the power
# of the partition's own run.
[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[files]
synth = "build/idp_top_1g2/synth.v"
def = "build/idp_top_1g2/finish.def"
gds = "build/idp_top_1g2/finish.gds"
