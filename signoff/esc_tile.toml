include = "signoff/esc_tile.limits.toml"
design = "designs/esc_tile.json"
patience = 6

[files]
synth = "build/esc_tile/results/asap7/esc_tile/base/1_2_yosys.v"
odb = "build/esc_tile/results/asap7/esc_tile/eco/6_final.odb"
gds = "build/esc_tile/results/asap7/esc_tile/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esc_tile.sdc", "constraints/esc_tile.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esc_tile.shift.sdc"]

# link budgets, split at the tile's edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches both chains after global placement; the RTL ties scan_out low"
