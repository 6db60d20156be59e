# ==============================================================================
# txseg.toml : sign-off configuration of the txseg level
# ==============================================================================

include = "signoff/txseg.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/txseg/synth/1_synth.v"
odb   = "build/txseg/final/6_final.odb"
gds   = "build/txseg/final/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/txseg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/txseg_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# The shipped model has the ports of a single-port RAM, not the LEF's.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
