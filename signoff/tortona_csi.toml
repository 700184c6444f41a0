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
# Power
# ----------------------------------------------------------------------------

# Bumps 50 um apart in one row centred on each macro band, each taken as the
# M9 strap points under its 16 um pad. Copied from the grid stage's report
# (build/a/reports/power_sources.toml) for the frozen outline.
[power]
sources.VDD = [
  ["M9", 8.480, 14.080],
  ["M9", 8.480, 22.080],
  ["M9", 8.480, 30.080],
  ["M9", 19.280, 14.080],
  ["M9", 19.280, 22.080],
  ["M9", 19.280, 30.080],
  ["M9", 62.480, 14.080],
  ["M9", 62.480, 22.080],
  ["M9", 62.480, 30.080],
  ["M9", 73.280, 14.080],
  ["M9", 73.280, 22.080],
  ["M9", 73.280, 30.080],
  ["M9", 116.480, 14.080],
  ["M9", 116.480, 22.080],
  ["M9", 116.480, 30.080],
  ["M9", 159.680, 14.080],
  ["M9", 159.680, 22.080],
  ["M9", 159.680, 30.080],
  ["M9", 170.480, 14.080],
  ["M9", 170.480, 22.080],
  ["M9", 170.480, 30.080],
  ["M9", 213.680, 14.080],
  ["M9", 213.680, 22.080],
  ["M9", 213.680, 30.080],
  ["M9", 267.680, 14.080],
  ["M9", 267.680, 22.080],
  ["M9", 267.680, 30.080],
  ["M9", 8.480, 147.040],
  ["M9", 8.480, 155.040],
  ["M9", 8.480, 163.040],
  ["M9", 19.280, 147.040],
  ["M9", 19.280, 155.040],
  ["M9", 19.280, 163.040],
  ["M9", 62.480, 147.040],
  ["M9", 62.480, 155.040],
  ["M9", 62.480, 163.040],
  ["M9", 73.280, 147.040],
  ["M9", 73.280, 155.040],
  ["M9", 73.280, 163.040],
  ["M9", 116.480, 147.040],
  ["M9", 116.480, 155.040],
  ["M9", 116.480, 163.040],
  ["M9", 159.680, 147.040],
  ["M9", 159.680, 155.040],
  ["M9", 159.680, 163.040],
  ["M9", 170.480, 147.040],
  ["M9", 170.480, 155.040],
  ["M9", 170.480, 163.040],
  ["M9", 213.680, 147.040],
  ["M9", 213.680, 155.040],
  ["M9", 213.680, 163.040],
  ["M9", 267.680, 147.040],
  ["M9", 267.680, 155.040],
  ["M9", 267.680, 163.040]
]
sources.VSS = [
  ["M9", 35.480, 14.080],
  ["M9", 35.480, 22.080],
  ["M9", 35.480, 30.080],
  ["M9", 46.280, 14.080],
  ["M9", 46.280, 22.080],
  ["M9", 46.280, 30.080],
  ["M9", 89.480, 14.080],
  ["M9", 89.480, 22.080],
  ["M9", 89.480, 30.080],
  ["M9", 143.480, 14.080],
  ["M9", 143.480, 22.080],
  ["M9", 143.480, 30.080],
  ["M9", 186.680, 14.080],
  ["M9", 186.680, 22.080],
  ["M9", 186.680, 30.080],
  ["M9", 197.480, 14.080],
  ["M9", 197.480, 22.080],
  ["M9", 197.480, 30.080],
  ["M9", 240.680, 14.080],
  ["M9", 240.680, 22.080],
  ["M9", 240.680, 30.080],
  ["M9", 35.480, 147.040],
  ["M9", 35.480, 155.040],
  ["M9", 35.480, 163.040],
  ["M9", 46.280, 147.040],
  ["M9", 46.280, 155.040],
  ["M9", 46.280, 163.040],
  ["M9", 89.480, 147.040],
  ["M9", 89.480, 155.040],
  ["M9", 89.480, 163.040],
  ["M9", 143.480, 147.040],
  ["M9", 143.480, 155.040],
  ["M9", 143.480, 163.040],
  ["M9", 186.680, 147.040],
  ["M9", 186.680, 155.040],
  ["M9", 186.680, 163.040],
  ["M9", 197.480, 147.040],
  ["M9", 197.480, 155.040],
  ["M9", 197.480, 163.040],
  ["M9", 240.680, 147.040],
  ["M9", 240.680, 155.040],
  ["M9", 240.680, 163.040]
]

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

# Report FIFO pointers and handshakes, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_rpt_fifo.wr_gray", "u_rpt_fifo.rd_gray", "u_rpt_fifo.ack_flag", "u_rpt_fifo.sent_flag"]
reason = "Gray-coded FIFO pointers, and the reply acknowledge and sent toggles, which change once per transfer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.stage3", "u_rst_rpt.stage2", "u_rpt_fifo.u_sync_core_rst.q"]
reason = "reset state of each domain, and its echo, seen by the other domain for the FIFO flush and the write hold"

# FIFO words are read only once the synchronized write pointer shows them
[[crossing]]
scheme = "qualified"
from   = ["u_rpt_fifo.g_entry[*].word"]
to     = ["u_rpt_fifo.out_reply", "u_rpt_fifo.report_open", "u_rpt_fifo.rpt_data", "u_rpt_fifo.rpt_last"]
reason = "report FIFO words, written a full synchronizer delay before the read side can select them"
