# kilgore_rfo sign-off configuration

include = "signoff/kilgore_rfo.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/kilgore_rfo.v"
odb = "build/flow/final/kilgore_rfo.odb"
gds = "build/flow/final/kilgore_rfo.gds"

# Outline fixed at RTL freeze, 254.556 x 169.830 um
[[goal]]
figure = "die_area_um2"
min = 43231.2
max = 43231.3

# Modes, each with its own case analysis
[[mode]]
name = "func"
sdc = ["constraints/kilgore_rfo_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/kilgore_rfo_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kilgore_rfo_shift.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched into eight chains after placement"

# Coverage exclusions
[[coverage.exclude]]
module = "rfo_ecc_pkg"
text = ["position_table();", "for (int position = 3; position < 64; position++) begin", "if ((position & (position - 1)) != 0) begin"]
reason = "position_table only computes the constant POSITIONS during elaboration, so no input or simulated cycle runs it"
