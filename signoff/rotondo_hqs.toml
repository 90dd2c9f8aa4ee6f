# The revision file lists what only that revision ties or leaves unread
include = ["signoff/rotondo_hqs.limits.toml", "signoff/rotondo_hqs-$revision.ports.toml"]
name = "rotondo_hqs-$revision"
design = "designs/rotondo_hqs-$revision.json"
patience = 4

[vars]
revision = "base"

[files]
synth = "build/$revision/synth/1_synth.v"
odb = "build/$revision/final/final.odb"
gds = "build/$revision/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rotondo_hqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rotondo_hqs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL has no scan mux in its flops, reads no scan_in and ties scan_out low. The flops become SDFH scan flops with SE on scan_en at the floorplan, and the 16 chains from scan_in to scan_out are stitched after global placement."

# Ports that the final netlist ties or leaves unread, by the interface description
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
  "axi_arlen", "axi_awlen", "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst",
  "axi_arid[2]", "axi_arid[3]", "axi_awid[2]", "axi_awid[3]"]
reason = "Interface, Queue descriptors: a descriptor is 64 bytes at a 64-byte aligned address, moved as one INCR burst of four 128-bit beats (axlen 3, axsize 4, axburst 1); the block's transactions use IDs 0 to 3 in each direction (Specification, Map engine)"

[[allow]]
what = "constant_output"
names = ["disp_data[0]", "disp_data[1]", "disp_data[2]", "disp_data[3]", "disp_data[4]", "disp_data[5]", "disp_data[59]", "disp_data[60]", "disp_data[61]", "disp_data[62]", "disp_data[63]", "disp_data[113]", "disp_data[114]", "disp_data[115]", "disp_data[116]", "disp_data[117]", "disp_data[118]", "disp_data[119]", "disp_data[120]", "disp_data[121]", "disp_data[122]", "disp_data[123]", "disp_data[124]", "disp_data[125]", "disp_data[126]", "disp_data[127]"]
reason = "Interface, Dispatch requests: the packet address is ring_base plus a multiple of 64 with ring_base bits 5:0 zero, and bits 63:59 and 127:113 are zero"

[[allow]]
what = "unread_input"
names = ["db_data[55]", "db_data[56]", "db_data[57]", "db_data[58]", "db_data[59]", "db_data[60]", "db_data[61]", "db_data[62]", "db_data[63]"]
reason = "Interface, Doorbell word: bits 63:55 are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "Interface, Configuration packets: a response counts as an error when it carries SLVERR or DECERR, which bit 1 alone tells; OKAY and EXOKAY both pass"

# The one clock-domain crossing of the core
[[crossing]]
scheme = "synchroniser"
from = ["u_timer.tick_bit"]
reason = "Specification, Reset and clock domains: the timer's tick bit on ref_clk crosses into clk through a two-flop synchronizer and an edge detector; it holds each value for more than 900 core cycles"

# Supply points on the middle of the strip, 24 um apart for each net, on the M9 straps that are the
# block's supply pins; with the straps 8 um apart, on every third strap of each net.
[power]
sources.VDD = [
  ["M9", 9.08, 40.50],
  ["M9", 33.08, 40.50],
  ["M9", 57.08, 40.50],
  ["M9", 81.08, 40.50],
  ["M9", 105.08, 40.50],
  ["M9", 129.08, 40.50],
  ["M9", 153.08, 40.50],
  ["M9", 177.08, 40.50],
  ["M9", 201.08, 40.50],
  ["M9", 225.08, 40.50],
  ["M9", 249.08, 40.50],
  ["M9", 273.08, 40.50],
  ["M9", 297.08, 40.50],
  ["M9", 321.08, 40.50],
  ["M9", 345.08, 40.50],
  ["M9", 369.08, 40.50],
  ["M9", 393.08, 40.50],
  ["M9", 417.08, 40.50],
  ["M9", 441.08, 40.50],
  ["M9", 465.08, 40.50],
]
sources.VSS = [
  ["M9", 5.08, 40.50],
  ["M9", 29.08, 40.50],
  ["M9", 53.08, 40.50],
  ["M9", 77.08, 40.50],
  ["M9", 101.08, 40.50],
  ["M9", 125.08, 40.50],
  ["M9", 149.08, 40.50],
  ["M9", 173.08, 40.50],
  ["M9", 197.08, 40.50],
  ["M9", 221.08, 40.50],
  ["M9", 245.08, 40.50],
  ["M9", 269.08, 40.50],
  ["M9", 293.08, 40.50],
  ["M9", 317.08, 40.50],
  ["M9", 341.08, 40.50],
  ["M9", 365.08, 40.50],
  ["M9", 389.08, 40.50],
  ["M9", 413.08, 40.50],
  ["M9", 437.08, 40.50],
  ["M9", 461.08, 40.50],
]
