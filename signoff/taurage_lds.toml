include = "signoff/taurage_lds.limits.toml"
design = "designs/taurage_lds.json"

# Allow the top's long single-core steps nine times the usual time. The
# audit of its clocks ran past the 60 minutes that the default gave it in
# top-signoff-04 and was still writing its table.
patience = 9

[files]
synth = "build/taurage_lds/synth.v"
def = "build/taurage_lds/final.def"
gds = "build/taurage_lds/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/taurage_lds.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/taurage_lds.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "lds_bank_group"
lef = "build/lds_bank_group/lds_bank_group.lef"
gds = "build/lds_bank_group/final.gds"
lib = { slow = "build/lds_bank_group/lds_bank_group_slow.lib", fast = "build/lds_bank_group/lds_bank_group_fast.lib", typical = "build/lds_bank_group/lds_bank_group_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties the top's own scan_out bits low"
