# ----------------------------------------------------------------------------
# tortona_csi.toml  Sign-off configuration, revision A
# ----------------------------------------------------------------------------

include = "signoff/tortona_csi.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/a/synth/tortona_csi.v"
def   = "build/a/final/tortona_csi.def"
gds   = "build/a/final/tortona_csi.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/tortona_csi_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/tortona_csi_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_rpt_n"]
modes  = ["func"]
reason = "asynchronous reset pins, synchronized in both domains"
