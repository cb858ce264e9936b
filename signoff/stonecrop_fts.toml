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

# Placement stitches the chains, and a chain may end on a ring-domain flop, whose output is then the scan_out pin's,
# timed against the line clock in the line modes. In trial 21 chain 15 ends on a word of the request FIFO.
# Each name of an entry has to take a crossing, so the entry names only the flop that ends a chain in this layout.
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
  ["M7", 234.911, 25.000],
  ["M7", 234.911, 75.000],
  ["M7", 234.911, 125.000],
  ["M7", 229.911, 25.000],
  ["M7", 229.911, 75.000],
  ["M7", 229.911, 125.000],
  ["M7", 224.911, 25.000],
  ["M7", 224.911, 75.000],
  ["M7", 224.911, 125.000],
  ["M7", 219.911, 25.000],
  ["M7", 219.911, 75.000],
  ["M7", 219.911, 125.000],
  ["M7", 214.911, 25.000],
  ["M7", 214.911, 75.000],
  ["M7", 214.911, 125.000],
  ["M7", 209.911, 25.000],
  ["M7", 209.911, 75.000],
  ["M7", 209.911, 125.000],
  ["M7", 204.911, 25.000],
  ["M7", 204.911, 75.000],
  ["M7", 204.911, 125.000],
  ["M7", 199.911, 25.000],
  ["M7", 199.911, 75.000],
  ["M7", 199.911, 125.000],
  ["M7", 194.911, 25.000],
  ["M7", 194.911, 75.000],
  ["M7", 194.911, 125.000],
  ["M7", 189.911, 25.000],
  ["M7", 189.911, 75.000],
  ["M7", 189.911, 125.000],
  ["M7", 184.911, 25.000],
  ["M7", 184.911, 75.000],
  ["M7", 184.911, 125.000],
  ["M7", 179.911, 25.000],
  ["M7", 179.911, 75.000],
  ["M7", 179.911, 125.000],
  ["M7", 174.911, 25.000],
  ["M7", 174.911, 75.000],
  ["M7", 174.911, 125.000],
  ["M7", 169.911, 25.000],
  ["M7", 169.911, 75.000],
  ["M7", 169.911, 125.000],
  ["M7", 164.911, 25.000],
  ["M7", 164.911, 75.000],
  ["M7", 164.911, 125.000],
  ["M7", 159.911, 25.000],
  ["M7", 159.911, 75.000],
  ["M7", 159.911, 125.000],
  ["M7", 154.911, 25.000],
  ["M7", 154.911, 75.000],
  ["M7", 154.911, 125.000],
  ["M7", 149.911, 25.000],
  ["M7", 149.911, 75.000],
  ["M7", 149.911, 125.000],
  ["M7", 144.911, 25.000],
  ["M7", 144.911, 75.000],
  ["M7", 144.911, 125.000],
  ["M7", 139.911, 25.000],
  ["M7", 139.911, 75.000],
  ["M7", 139.911, 125.000],
  ["M7", 134.911, 25.000],
  ["M7", 134.911, 75.000],
  ["M7", 134.911, 125.000],
  ["M7", 129.911, 25.000],
  ["M7", 129.911, 75.000],
  ["M7", 129.911, 125.000],
  ["M7", 124.911, 25.000],
  ["M7", 124.911, 75.000],
  ["M7", 124.911, 125.000],
  ["M7", 119.911, 25.000],
  ["M7", 119.911, 75.000],
  ["M7", 119.911, 125.000],
  ["M7", 114.911, 25.000],
  ["M7", 114.911, 75.000],
  ["M7", 114.911, 125.000],
  ["M7", 109.911, 25.000],
  ["M7", 109.911, 75.000],
  ["M7", 109.911, 125.000],
  ["M7", 104.911, 25.000],
  ["M7", 104.911, 75.000],
  ["M7", 104.911, 125.000],
  ["M7", 99.911, 25.000],
  ["M7", 99.911, 75.000],
  ["M7", 99.911, 125.000],
  ["M7", 94.911, 25.000],
  ["M7", 94.911, 75.000],
  ["M7", 94.911, 125.000],
  ["M7", 89.911, 25.000],
  ["M7", 89.911, 75.000],
  ["M7", 89.911, 125.000],
  ["M7", 84.911, 25.000],
  ["M7", 84.911, 75.000],
  ["M7", 84.911, 125.000],
  ["M7", 79.911, 25.000],
  ["M7", 79.911, 75.000],
  ["M7", 79.911, 125.000],
  ["M7", 74.911, 25.000],
  ["M7", 74.911, 75.000],
  ["M7", 74.911, 125.000],
  ["M7", 69.911, 25.000],
  ["M7", 69.911, 75.000],
  ["M7", 69.911, 125.000],
  ["M7", 64.911, 25.000],
  ["M7", 64.911, 75.000],
  ["M7", 64.911, 125.000],
  ["M7", 59.911, 25.000],
  ["M7", 59.911, 75.000],
  ["M7", 59.911, 125.000],
  ["M7", 54.911, 25.000],
  ["M7", 54.911, 75.000],
  ["M7", 54.911, 125.000],
  ["M7", 49.911, 25.000],
  ["M7", 49.911, 75.000],
  ["M7", 49.911, 125.000],
  ["M7", 44.911, 25.000],
  ["M7", 44.911, 75.000],
  ["M7", 44.911, 125.000],
  ["M7", 39.911, 25.000],
  ["M7", 39.911, 75.000],
  ["M7", 39.911, 125.000],
  ["M7", 34.911, 25.000],
  ["M7", 34.911, 75.000],
  ["M7", 34.911, 125.000],
  ["M7", 29.911, 25.000],
  ["M7", 29.911, 75.000],
  ["M7", 29.911, 125.000],
  ["M7", 24.911, 25.000],
  ["M7", 24.911, 75.000],
  ["M7", 24.911, 125.000],
  ["M7", 19.911, 25.000],
  ["M7", 19.911, 75.000],
  ["M7", 19.911, 125.000],
  ["M7", 14.911, 25.000],
  ["M7", 14.911, 75.000],
  ["M7", 14.911, 125.000],
  ["M7", 9.911, 25.000],
  ["M7", 9.911, 75.000],
  ["M7", 9.911, 125.000],
  ["M7", 4.911, 25.000],
  ["M7", 4.911, 75.000],
  ["M7", 4.911, 125.000],
]
sources.VSS = [
  ["M7", 233.823, 25.000],
  ["M7", 233.823, 75.000],
  ["M7", 233.823, 125.000],
  ["M7", 228.823, 25.000],
  ["M7", 228.823, 75.000],
  ["M7", 228.823, 125.000],
  ["M7", 223.823, 25.000],
  ["M7", 223.823, 75.000],
  ["M7", 223.823, 125.000],
  ["M7", 218.823, 25.000],
  ["M7", 218.823, 75.000],
  ["M7", 218.823, 125.000],
  ["M7", 213.823, 25.000],
  ["M7", 213.823, 75.000],
  ["M7", 213.823, 125.000],
  ["M7", 208.823, 25.000],
  ["M7", 208.823, 75.000],
  ["M7", 208.823, 125.000],
  ["M7", 203.823, 25.000],
  ["M7", 203.823, 75.000],
  ["M7", 203.823, 125.000],
  ["M7", 198.823, 25.000],
  ["M7", 198.823, 75.000],
  ["M7", 198.823, 125.000],
  ["M7", 193.823, 25.000],
  ["M7", 193.823, 75.000],
  ["M7", 193.823, 125.000],
  ["M7", 188.823, 25.000],
  ["M7", 188.823, 75.000],
  ["M7", 188.823, 125.000],
  ["M7", 183.823, 25.000],
  ["M7", 183.823, 75.000],
  ["M7", 183.823, 125.000],
  ["M7", 178.823, 25.000],
  ["M7", 178.823, 75.000],
  ["M7", 178.823, 125.000],
  ["M7", 173.823, 25.000],
  ["M7", 173.823, 75.000],
  ["M7", 173.823, 125.000],
  ["M7", 168.823, 25.000],
  ["M7", 168.823, 75.000],
  ["M7", 168.823, 125.000],
  ["M7", 163.823, 25.000],
  ["M7", 163.823, 75.000],
  ["M7", 163.823, 125.000],
  ["M7", 158.823, 25.000],
  ["M7", 158.823, 75.000],
  ["M7", 158.823, 125.000],
  ["M7", 153.823, 25.000],
  ["M7", 153.823, 75.000],
  ["M7", 153.823, 125.000],
  ["M7", 148.823, 25.000],
  ["M7", 148.823, 75.000],
  ["M7", 148.823, 125.000],
  ["M7", 143.823, 25.000],
  ["M7", 143.823, 75.000],
  ["M7", 143.823, 125.000],
  ["M7", 138.823, 25.000],
  ["M7", 138.823, 75.000],
  ["M7", 138.823, 125.000],
  ["M7", 133.823, 25.000],
  ["M7", 133.823, 75.000],
  ["M7", 133.823, 125.000],
  ["M7", 128.823, 25.000],
  ["M7", 128.823, 75.000],
  ["M7", 128.823, 125.000],
  ["M7", 123.823, 25.000],
  ["M7", 123.823, 75.000],
  ["M7", 123.823, 125.000],
  ["M7", 118.823, 25.000],
  ["M7", 118.823, 75.000],
  ["M7", 118.823, 125.000],
  ["M7", 113.823, 25.000],
  ["M7", 113.823, 75.000],
  ["M7", 113.823, 125.000],
  ["M7", 108.823, 25.000],
  ["M7", 108.823, 75.000],
  ["M7", 108.823, 125.000],
  ["M7", 103.823, 25.000],
  ["M7", 103.823, 75.000],
  ["M7", 103.823, 125.000],
  ["M7", 98.823, 25.000],
  ["M7", 98.823, 75.000],
  ["M7", 98.823, 125.000],
  ["M7", 93.823, 25.000],
  ["M7", 93.823, 75.000],
  ["M7", 93.823, 125.000],
  ["M7", 88.823, 25.000],
  ["M7", 88.823, 75.000],
  ["M7", 88.823, 125.000],
  ["M7", 83.823, 25.000],
  ["M7", 83.823, 75.000],
  ["M7", 83.823, 125.000],
  ["M7", 78.823, 25.000],
  ["M7", 78.823, 75.000],
  ["M7", 78.823, 125.000],
  ["M7", 73.823, 25.000],
  ["M7", 73.823, 75.000],
  ["M7", 73.823, 125.000],
  ["M7", 68.823, 25.000],
  ["M7", 68.823, 75.000],
  ["M7", 68.823, 125.000],
  ["M7", 63.823, 25.000],
  ["M7", 63.823, 75.000],
  ["M7", 63.823, 125.000],
  ["M7", 58.823, 25.000],
  ["M7", 58.823, 75.000],
  ["M7", 58.823, 125.000],
  ["M7", 53.823, 25.000],
  ["M7", 53.823, 75.000],
  ["M7", 53.823, 125.000],
  ["M7", 48.823, 25.000],
  ["M7", 48.823, 75.000],
  ["M7", 48.823, 125.000],
  ["M7", 43.823, 25.000],
  ["M7", 43.823, 75.000],
  ["M7", 43.823, 125.000],
  ["M7", 38.823, 25.000],
  ["M7", 38.823, 75.000],
  ["M7", 38.823, 125.000],
  ["M7", 33.823, 25.000],
  ["M7", 33.823, 75.000],
  ["M7", 33.823, 125.000],
  ["M7", 28.823, 25.000],
  ["M7", 28.823, 75.000],
  ["M7", 28.823, 125.000],
  ["M7", 23.823, 25.000],
  ["M7", 23.823, 75.000],
  ["M7", 23.823, 125.000],
  ["M7", 18.823, 25.000],
  ["M7", 18.823, 75.000],
  ["M7", 18.823, 125.000],
  ["M7", 13.823, 25.000],
  ["M7", 13.823, 75.000],
  ["M7", 13.823, 125.000],
  ["M7", 8.823, 25.000],
  ["M7", 8.823, 75.000],
  ["M7", 8.823, 125.000],
  ["M7", 3.823, 25.000],
  ["M7", 3.823, 75.000],
  ["M7", 3.823, 125.000],
]
