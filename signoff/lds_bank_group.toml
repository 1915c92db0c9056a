include = "signoff/lds_bank_group.limits.toml"
design = "designs/lds_bank_group.json"

[files]
synth = "build/lds_bank_group/synth.v"
def = "build/lds_bank_group/final.def"
gds = "build/lds_bank_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lds_bank_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lds_bank_group.shift.sdc"]

# Partition budgets: the top spends 70% of the period from its launch
# registers to a pass_ pin, the partition 25% from its output registers to a
# slice_ pin.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.693]
output_ns = [0.0, 0.742]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"
