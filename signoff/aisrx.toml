# Sign-off configuration of the block aisrx; the limits come from the specification's locked file.
include = "signoff/aisrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/aisrx/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/aisrx/base/6_final.odb"
gds = "build/flow/results/sky130hd/aisrx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aisrx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aisrx_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Scan and its ports
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains stitched after global placement"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own clock domain"

