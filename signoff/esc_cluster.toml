include = "signoff/esc_cluster.limits.toml"
design = "designs/esc_cluster.json"
patience = 3

[files]
synth = "build/esc_cluster/results/asap7/esc_cluster/base/1_2_yosys.v"
odb = "build/esc_cluster/results/asap7/esc_cluster/base/6_final.odb"
gds = "build/esc_cluster/results/asap7/esc_cluster/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "esc_tile"
lef = "build/esc_tile/results/asap7/esc_tile/eco/esc_tile.lef"
gds = "build/esc_tile/results/asap7/esc_tile/eco/6_final.gds"
lib = { slow = "build/esc_tile/results/asap7/esc_tile/eco/esc_tile_slow.lib", typical = "build/esc_tile/results/asap7/esc_tile/eco/esc_tile_typ.lib", fast = "build/esc_tile/results/asap7/esc_tile/eco/esc_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/esc_cluster.sdc", "constraints/esc_cluster.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esc_cluster.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for its scan twin and stitches chains 16 to 20 after global placement; the RTL ties their scan_out bits low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous at the pin, synchronized by u_ctrl.u_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset, asynchronous at the pin, synchronized by u_ctrl.u_reg_reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift the tester holds both resets and every flop, the synchronizers' too, takes its scan input"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_core_reset.q"]
to = ["u_ctrl.u_core_to_reg.stage1"]
reason = "the core domain's synchronized reset, seen by the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_reg_reset.q"]
to = ["u_ctrl.u_reg_to_core.stage1"]
reason = "the register-port domain's reset state, seen by the core"

# register port: level request and acknowledge, held address and data
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "request level into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.acknowledge"]
reason = "acknowledge level back to the register port"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_address", "u_regport.request_wdata"]
reason = "held from the request's rise until the acknowledge is seen, and read by the core only once the request level is through u_regfile.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.read_data"]
reason = "held while the acknowledge is high, and loaded by the register port only once the acknowledge level is through u_regport.u_ack_sync"

# reset, clock-activity and bank-order monitors, bound into the netlists too
[[extra_bench]]
top = "esc_cluster_tb"
files = ["tb/esc_cluster_tb.sv", "models/ICGx1_ASAP7_75t_R.sv", "tb/esc_cluster_monitors.sv"]
plusargs = ["+test=workload", "+test=material", "+test=geometry", "+test=variation", "+test=stalls", "+test=reset", "+test=regreset", "+test=regpause", "+test=pause", "+test=stagereset", "+test=tworow", "+test=special"]
