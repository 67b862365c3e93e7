# rxtl sign-off
include = "signoff/rxtl.limits.toml"
design = "design.json"

[files]
synth = "build/rxtl/results/asap7/rxtl/base/1_2_yosys.v"
odb = "build/rxtl/results/asap7/rxtl/base/6_final.odb"
gds = "build/rxtl/results/asap7/rxtl/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rxtl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxtl_shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan is added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Coverage exclusions
[[coverage.exclude]]
module = "rxtl_ahb_regs"
text = ["default: state_next = IDLE;"]
reason = "the state register has six of eight codes, resets to IDLE and only ever loads a named state, so the default item is never selected"

[[coverage.exclude]]
module = "rxtl_credit"
text = ["default: state_next = DRAIN;"]
reason = "the restart state register has six of eight codes, resets to DRAIN and only ever loads a named state, so the default item is never selected"
