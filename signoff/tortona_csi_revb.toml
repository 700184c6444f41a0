# ----------------------------------------------------------------------------
# tortona_csi_revb.toml  Sign-off configuration, revision B
# ----------------------------------------------------------------------------

include = "signoff/tortona_csi.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/a/synth/tortona_csi.v"
def   = "build/b/final/tortona_csi.def"
gds   = "build/b/final/tortona_csi.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Revision B is an ECO on revision A's routed layout. Ports and logic stay
# as revision A left them; buffers and cell sizes may change.
[frozen]
start = "build/a/final/tortona_csi.def"
keep  = ["ports", "logic"]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Revision A's die less the north strip that brings revision A's count
# (29,140.5 um2 of synthesized cells, taps and macros on its grid stage at
# the third freeze) to 64% of the core at revision A's 286.848 um core
# width. A core of 63.9% to 64.1% gives a die of 46,571 to 46,428 um2; 588
# of 661 rows give 289.008 x 160.920 um (46,507.2 um2, 63.99%).
[[goal]]
figure = "die_area_um2"
min    = 46428
max    = 46571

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
# M9 strap points under its 16 um pad; the north row follows the north band
# down by the strip. The lists are generated from revision B's grid stage
# report by scripts/power_sources.py (make revb-power-sources).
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
  ["M9", 16.080, 130.840],
  ["M9", 16.080, 138.840],
  ["M9", 16.080, 146.840],
  ["M9", 21.680, 130.840],
  ["M9", 21.680, 138.840],
  ["M9", 21.680, 146.840],
  ["M9", 27.280, 130.840],
  ["M9", 27.280, 138.840],
  ["M9", 27.280, 146.840],
  ["M9", 66.480, 130.840],
  ["M9", 66.480, 138.840],
  ["M9", 66.480, 146.840],
  ["M9", 72.080, 130.840],
  ["M9", 72.080, 138.840],
  ["M9", 72.080, 146.840],
  ["M9", 116.880, 130.840],
  ["M9", 116.880, 138.840],
  ["M9", 116.880, 146.840],
  ["M9", 122.480, 130.840],
  ["M9", 122.480, 138.840],
  ["M9", 122.480, 146.840],
  ["M9", 161.680, 130.840],
  ["M9", 161.680, 138.840],
  ["M9", 161.680, 146.840],
  ["M9", 167.280, 130.840],
  ["M9", 167.280, 138.840],
  ["M9", 167.280, 146.840],
  ["M9", 172.880, 130.840],
  ["M9", 172.880, 138.840],
  ["M9", 172.880, 146.840],
  ["M9", 212.080, 130.840],
  ["M9", 212.080, 138.840],
  ["M9", 212.080, 146.840],
  ["M9", 217.680, 130.840],
  ["M9", 217.680, 138.840],
  ["M9", 217.680, 146.840],
  ["M9", 223.280, 130.840],
  ["M9", 223.280, 138.840],
  ["M9", 223.280, 146.840],
  ["M9", 262.480, 130.840],
  ["M9", 262.480, 138.840],
  ["M9", 262.480, 146.840],
  ["M9", 268.080, 130.840],
  ["M9", 268.080, 138.840],
  ["M9", 268.080, 146.840],
  ["M9", 273.680, 130.840],
  ["M9", 273.680, 138.840],
  ["M9", 273.680, 146.840]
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
  ["M9", 41.280, 130.840],
  ["M9", 41.280, 138.840],
  ["M9", 41.280, 146.840],
  ["M9", 46.880, 130.840],
  ["M9", 46.880, 138.840],
  ["M9", 46.880, 146.840],
  ["M9", 52.480, 130.840],
  ["M9", 52.480, 138.840],
  ["M9", 52.480, 146.840],
  ["M9", 91.680, 130.840],
  ["M9", 91.680, 138.840],
  ["M9", 91.680, 146.840],
  ["M9", 97.280, 130.840],
  ["M9", 97.280, 138.840],
  ["M9", 97.280, 146.840],
  ["M9", 142.080, 130.840],
  ["M9", 142.080, 138.840],
  ["M9", 142.080, 146.840],
  ["M9", 147.680, 130.840],
  ["M9", 147.680, 138.840],
  ["M9", 147.680, 146.840],
  ["M9", 186.880, 130.840],
  ["M9", 186.880, 138.840],
  ["M9", 186.880, 146.840],
  ["M9", 192.480, 130.840],
  ["M9", 192.480, 138.840],
  ["M9", 192.480, 146.840],
  ["M9", 198.080, 130.840],
  ["M9", 198.080, 138.840],
  ["M9", 198.080, 146.840],
  ["M9", 237.280, 130.840],
  ["M9", 237.280, 138.840],
  ["M9", 237.280, 146.840],
  ["M9", 242.880, 130.840],
  ["M9", 242.880, 138.840],
  ["M9", 242.880, 146.840],
  ["M9", 248.480, 130.840],
  ["M9", 248.480, 138.840],
  ["M9", 248.480, 146.840]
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
