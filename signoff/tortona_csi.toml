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
# Outline
# ----------------------------------------------------------------------------

# The synthesized cells of the third freeze (commit ae7f4bb), their taps
# and the macros cover 29,140.5 um2 on the grid stage
# (scripts/utilization.py). A die 1.6 times as wide as high, with 1.08 um
# core margins, plans them at 57.1% for 52,042 um2 and at 56.9% for
# 52,223 um2. The floorplan stage gives 661 rows by 5,312 sites,
# 289.008 x 180.630 um (52,203.5 um2, 56.92%), the outline of the second
# freeze.
[[goal]]
figure = "die_area_um2"
min    = 52042
max    = 52223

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
# M9 strap points under its 16 um pad. The lists are generated from the grid
# stage's report by scripts/power_sources.py (make power-sources).
[power]
sources.VDD = [
  ["M9", 16.080, 14.080],
  ["M9", 16.080, 22.080],
  ["M9", 16.080, 30.080],
  ["M9", 21.680, 14.080],
  ["M9", 21.680, 22.080],
  ["M9", 21.680, 30.080],
  ["M9", 27.280, 14.080],
  ["M9", 27.280, 22.080],
  ["M9", 27.280, 30.080],
  ["M9", 66.480, 14.080],
  ["M9", 66.480, 22.080],
  ["M9", 66.480, 30.080],
  ["M9", 72.080, 14.080],
  ["M9", 72.080, 22.080],
  ["M9", 72.080, 30.080],
  ["M9", 116.880, 14.080],
  ["M9", 116.880, 22.080],
  ["M9", 116.880, 30.080],
  ["M9", 122.480, 14.080],
  ["M9", 122.480, 22.080],
  ["M9", 122.480, 30.080],
  ["M9", 161.680, 14.080],
  ["M9", 161.680, 22.080],
  ["M9", 161.680, 30.080],
  ["M9", 167.280, 14.080],
  ["M9", 167.280, 22.080],
  ["M9", 167.280, 30.080],
  ["M9", 172.880, 14.080],
  ["M9", 172.880, 22.080],
  ["M9", 172.880, 30.080],
  ["M9", 212.080, 14.080],
  ["M9", 212.080, 22.080],
  ["M9", 212.080, 30.080],
  ["M9", 217.680, 14.080],
  ["M9", 217.680, 22.080],
  ["M9", 217.680, 30.080],
  ["M9", 223.280, 14.080],
  ["M9", 223.280, 22.080],
  ["M9", 223.280, 30.080],
  ["M9", 262.480, 14.080],
  ["M9", 262.480, 22.080],
  ["M9", 262.480, 30.080],
  ["M9", 268.080, 14.080],
  ["M9", 268.080, 22.080],
  ["M9", 268.080, 30.080],
  ["M9", 273.680, 14.080],
  ["M9", 273.680, 22.080],
  ["M9", 273.680, 30.080],
  ["M9", 16.080, 150.550],
  ["M9", 16.080, 158.550],
  ["M9", 16.080, 166.550],
  ["M9", 21.680, 150.550],
  ["M9", 21.680, 158.550],
  ["M9", 21.680, 166.550],
  ["M9", 27.280, 150.550],
  ["M9", 27.280, 158.550],
  ["M9", 27.280, 166.550],
  ["M9", 66.480, 150.550],
  ["M9", 66.480, 158.550],
  ["M9", 66.480, 166.550],
  ["M9", 72.080, 150.550],
  ["M9", 72.080, 158.550],
  ["M9", 72.080, 166.550],
  ["M9", 116.880, 150.550],
  ["M9", 116.880, 158.550],
  ["M9", 116.880, 166.550],
  ["M9", 122.480, 150.550],
  ["M9", 122.480, 158.550],
  ["M9", 122.480, 166.550],
  ["M9", 161.680, 150.550],
  ["M9", 161.680, 158.550],
  ["M9", 161.680, 166.550],
  ["M9", 167.280, 150.550],
  ["M9", 167.280, 158.550],
  ["M9", 167.280, 166.550],
  ["M9", 172.880, 150.550],
  ["M9", 172.880, 158.550],
  ["M9", 172.880, 166.550],
  ["M9", 212.080, 150.550],
  ["M9", 212.080, 158.550],
  ["M9", 212.080, 166.550],
  ["M9", 217.680, 150.550],
  ["M9", 217.680, 158.550],
  ["M9", 217.680, 166.550],
  ["M9", 223.280, 150.550],
  ["M9", 223.280, 158.550],
  ["M9", 223.280, 166.550],
  ["M9", 262.480, 150.550],
  ["M9", 262.480, 158.550],
  ["M9", 262.480, 166.550],
  ["M9", 268.080, 150.550],
  ["M9", 268.080, 158.550],
  ["M9", 268.080, 166.550],
  ["M9", 273.680, 150.550],
  ["M9", 273.680, 158.550],
  ["M9", 273.680, 166.550]
]
sources.VSS = [
  ["M9", 41.280, 14.080],
  ["M9", 41.280, 22.080],
  ["M9", 41.280, 30.080],
  ["M9", 46.880, 14.080],
  ["M9", 46.880, 22.080],
  ["M9", 46.880, 30.080],
  ["M9", 52.480, 14.080],
  ["M9", 52.480, 22.080],
  ["M9", 52.480, 30.080],
  ["M9", 91.680, 14.080],
  ["M9", 91.680, 22.080],
  ["M9", 91.680, 30.080],
  ["M9", 97.280, 14.080],
  ["M9", 97.280, 22.080],
  ["M9", 97.280, 30.080],
  ["M9", 142.080, 14.080],
  ["M9", 142.080, 22.080],
  ["M9", 142.080, 30.080],
  ["M9", 147.680, 14.080],
  ["M9", 147.680, 22.080],
  ["M9", 147.680, 30.080],
  ["M9", 186.880, 14.080],
  ["M9", 186.880, 22.080],
  ["M9", 186.880, 30.080],
  ["M9", 192.480, 14.080],
  ["M9", 192.480, 22.080],
  ["M9", 192.480, 30.080],
  ["M9", 198.080, 14.080],
  ["M9", 198.080, 22.080],
  ["M9", 198.080, 30.080],
  ["M9", 237.280, 14.080],
  ["M9", 237.280, 22.080],
  ["M9", 237.280, 30.080],
  ["M9", 242.880, 14.080],
  ["M9", 242.880, 22.080],
  ["M9", 242.880, 30.080],
  ["M9", 248.480, 14.080],
  ["M9", 248.480, 22.080],
  ["M9", 248.480, 30.080],
  ["M9", 41.280, 150.550],
  ["M9", 41.280, 158.550],
  ["M9", 41.280, 166.550],
  ["M9", 46.880, 150.550],
  ["M9", 46.880, 158.550],
  ["M9", 46.880, 166.550],
  ["M9", 52.480, 150.550],
  ["M9", 52.480, 158.550],
  ["M9", 52.480, 166.550],
  ["M9", 91.680, 150.550],
  ["M9", 91.680, 158.550],
  ["M9", 91.680, 166.550],
  ["M9", 97.280, 150.550],
  ["M9", 97.280, 158.550],
  ["M9", 97.280, 166.550],
  ["M9", 142.080, 150.550],
  ["M9", 142.080, 158.550],
  ["M9", 142.080, 166.550],
  ["M9", 147.680, 150.550],
  ["M9", 147.680, 158.550],
  ["M9", 147.680, 166.550],
  ["M9", 186.880, 150.550],
  ["M9", 186.880, 158.550],
  ["M9", 186.880, 166.550],
  ["M9", 192.480, 150.550],
  ["M9", 192.480, 158.550],
  ["M9", 192.480, 166.550],
  ["M9", 198.080, 150.550],
  ["M9", 198.080, 158.550],
  ["M9", 198.080, 166.550],
  ["M9", 237.280, 150.550],
  ["M9", 237.280, 158.550],
  ["M9", 237.280, 166.550],
  ["M9", 242.880, 150.550],
  ["M9", 242.880, 158.550],
  ["M9", 242.880, 166.550],
  ["M9", 248.480, 150.550],
  ["M9", 248.480, 158.550],
  ["M9", 248.480, 166.550]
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
