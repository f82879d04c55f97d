include = "signoff/esc_cluster.limits.toml"
design = "designs/esc_cluster.json"
patience = 3

# the top's variant to judge: the ECO's final database (make signoff passes
# CLUSTER_VARIANT as -D variant=...)
[vars]
variant = "eco"

[files]
synth = "build/esc_cluster/results/asap7/esc_cluster/base/1_2_yosys.v"
odb = "build/esc_cluster/results/asap7/esc_cluster/$variant/6_final.odb"
gds = "build/esc_cluster/results/asap7/esc_cluster/$variant/6_final.gds"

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
scheme = "static"
from = ["test_mode"]
to = ["u_ctrl.u_rdata_gate.u_icg.SE", "u_ctrl.u_request_gate.u_icg.SE"]
reason = "test_mode only opens the register-port clock gates and is static in operation: it changes at least ten cycles after scan_en or test_mode last changed (assertion test_pins_settle in esc_cluster)"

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
plusargs = ["+test=workload", "+test=material", "+test=geometry", "+test=variation", "+test=stalls", "+test=reset", "+test=regreset", "+test=regpause", "+test=pause", "+test=stagereset", "+test=tworow", "+test=special", "+test=narrow", "+test=narrowpair"]

# ports that the interface leaves unused or constant
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[192]", "m_axis_tdata[193]", "m_axis_tdata[194]", "m_axis_tdata[195]", "m_axis_tdata[196]", "m_axis_tdata[197]", "m_axis_tdata[198]", "m_axis_tdata[199]", "m_axis_tdata[200]", "m_axis_tdata[201]", "m_axis_tdata[202]", "m_axis_tdata[203]", "m_axis_tdata[204]", "m_axis_tdata[205]", "m_axis_tdata[206]", "m_axis_tdata[207]", "m_axis_tdata[208]", "m_axis_tdata[209]", "m_axis_tdata[210]", "m_axis_tdata[211]", "m_axis_tdata[212]", "m_axis_tdata[213]", "m_axis_tdata[214]", "m_axis_tdata[215]", "m_axis_tdata[216]", "m_axis_tdata[217]", "m_axis_tdata[218]", "m_axis_tdata[219]", "m_axis_tdata[220]", "m_axis_tdata[221]", "m_axis_tdata[222]", "m_axis_tdata[223]", "m_axis_tdata[224]", "m_axis_tdata[225]", "m_axis_tdata[226]", "m_axis_tdata[227]", "m_axis_tdata[228]", "m_axis_tdata[229]", "m_axis_tdata[230]", "m_axis_tdata[231]", "m_axis_tdata[232]", "m_axis_tdata[233]", "m_axis_tdata[234]", "m_axis_tdata[235]", "m_axis_tdata[236]", "m_axis_tdata[237]", "m_axis_tdata[238]", "m_axis_tdata[239]", "m_axis_tdata[240]", "m_axis_tdata[241]", "m_axis_tdata[242]", "m_axis_tdata[243]", "m_axis_tdata[244]", "m_axis_tdata[245]", "m_axis_tdata[246]", "m_axis_tdata[247]", "m_axis_tdata[248]", "m_axis_tdata[249]", "m_axis_tdata[250]", "m_axis_tdata[251]", "m_axis_tdata[252]", "m_axis_tdata[253]", "m_axis_tdata[254]", "m_axis_tdata[255]"]
reason = "a stress beat fills bits 191:0 and a velocity beat bits 95:0; every other bit is zero (Interface specification, \"Field output stream\")"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses whose bits 1:0 are ignored (Interface specification, \"Register map\")"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the ingress counts a pass's length from its header and ignores s_axis_tlast (Interface specification, \"Field input stream\")"
