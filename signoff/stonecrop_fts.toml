include = "signoff/stonecrop_fts.limits.toml"
design = "design.json"
# 138,000 cells flat: every tool gets twice its time-out
patience = 2

[files]
synth = "build/stonecrop_fts/orfs/results/asap7/stonecrop_fts/base/1_2_yosys.v"
odb = "build/stonecrop_fts/orfs/results/asap7/stonecrop_fts/base/6_final.odb"
gds = "build/stonecrop_fts/orfs/results/asap7/stonecrop_fts/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "eth"
sdc = ["constraints/eth.sdc"]

[[mode]]
name = "otn"
sdc = ["constraints/otn.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "asynchronous reset pins, each sampled by one two-stage synchronizer in every domain it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["request_fifo.pointer_sync_gen*.d*", "reply_fifo.pointer_sync_gen*.d*"]
reason = "Gray-coded FIFO pointers, one two-stage synchronizer per bit"

# Placement stitches the chains, and a chain may end on a ring-domain flop: in trial 10 chain 15 ends on a request
# FIFO word, whose output is then the scan_out pin's, timed against the line clock in the line modes. Each name of an
# entry has to take a crossing, so the entry names only the FIFO that ends a chain in this layout.
[[crossing]]
scheme = "other"
from = ["request_fifo.storage*"]
to = ["scan_out*"]
reason = "a scan_out pin carries the last flop of its chain; the tester reads it only in shift mode, where every flop runs on clk_scan, and in the line modes its value is unused"

[[crossing]]
scheme = "qualified"
from = ["request_fifo.storage*", "reply_fifo.storage*"]
reason = "FIFO words, read only after the Gray write pointer has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_sync.chain*", "ring_reset_sync.chain*"]
reason = "each domain's synchronized reset reaches the other domain as a level through a bit synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_clock_mux.eth_clock_select_grant*", "core_clock_mux.eth_clock_select_ack_sync.d", "core_clock_mux.*_clock_select_sync.d*"]
reason = "clock mux grant, acknowledge and mode select, each through a bit synchronizer on the receiving line clock"

[[allow]]
what = "unread_input"
names = ["west_stamp[56]", "west_stamp[57]", "west_stamp[58]", "west_stamp[59]", "west_stamp[60]", "west_stamp[61]", "west_stamp[62]", "west_stamp[63]"]
reason = "the interface carries a 64-bit PCS stamp, of which the specification (Interface, west_stamp; Specification, residence) uses bits 55:0 and computes modulo 2^56"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and are stitched after global placement"

# the chain ports in the line modes, where only the scan flops' data pins see them
[[timing.port]]
name = "scan_in*"
modes = ["eth"]
input_ns = [0.0, 0.424]

[[timing.port]]
name = "scan_in*"
modes = ["otn"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_out*"
modes = ["eth"]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_out*"
modes = ["otn"]
output_ns = [0.0, 0.400]

# power sources, written by flow/power_sources.tcl
[power]
sources.VDD = [
  ["M7", 227.168, 25.000],
  ["M7", 227.168, 75.000],
  ["M7", 227.168, 125.000],
  ["M7", 207.168, 25.000],
  ["M7", 207.168, 75.000],
  ["M7", 207.168, 125.000],
  ["M7", 187.168, 25.000],
  ["M7", 187.168, 75.000],
  ["M7", 187.168, 125.000],
  ["M7", 167.168, 25.000],
  ["M7", 167.168, 75.000],
  ["M7", 167.168, 125.000],
  ["M7", 147.168, 25.000],
  ["M7", 147.168, 75.000],
  ["M7", 147.168, 125.000],
  ["M7", 127.168, 25.000],
  ["M7", 127.168, 75.000],
  ["M7", 127.168, 125.000],
  ["M7", 107.168, 25.000],
  ["M7", 107.168, 75.000],
  ["M7", 107.168, 125.000],
  ["M7", 87.168, 25.000],
  ["M7", 87.168, 75.000],
  ["M7", 87.168, 125.000],
  ["M7", 67.168, 25.000],
  ["M7", 67.168, 75.000],
  ["M7", 67.168, 125.000],
  ["M7", 47.168, 25.000],
  ["M7", 47.168, 75.000],
  ["M7", 47.168, 125.000],
  ["M7", 27.168, 25.000],
  ["M7", 27.168, 75.000],
  ["M7", 27.168, 125.000],
  ["M7", 7.168, 25.000],
  ["M7", 7.168, 75.000],
  ["M7", 7.168, 125.000],
]
sources.VSS = [
  ["M7", 226.080, 25.000],
  ["M7", 226.080, 75.000],
  ["M7", 226.080, 125.000],
  ["M7", 206.080, 25.000],
  ["M7", 206.080, 75.000],
  ["M7", 206.080, 125.000],
  ["M7", 186.080, 25.000],
  ["M7", 186.080, 75.000],
  ["M7", 186.080, 125.000],
  ["M7", 166.080, 25.000],
  ["M7", 166.080, 75.000],
  ["M7", 166.080, 125.000],
  ["M7", 146.080, 25.000],
  ["M7", 146.080, 75.000],
  ["M7", 146.080, 125.000],
  ["M7", 126.080, 25.000],
  ["M7", 126.080, 75.000],
  ["M7", 126.080, 125.000],
  ["M7", 106.080, 25.000],
  ["M7", 106.080, 75.000],
  ["M7", 106.080, 125.000],
  ["M7", 86.080, 25.000],
  ["M7", 86.080, 75.000],
  ["M7", 86.080, 125.000],
  ["M7", 66.080, 25.000],
  ["M7", 66.080, 75.000],
  ["M7", 66.080, 125.000],
  ["M7", 46.080, 25.000],
  ["M7", 46.080, 75.000],
  ["M7", 46.080, 125.000],
  ["M7", 26.080, 25.000],
  ["M7", 26.080, 75.000],
  ["M7", 26.080, 125.000],
  ["M7", 6.080, 25.000],
  ["M7", 6.080, 75.000],
  ["M7", 6.080, 125.000],
]
