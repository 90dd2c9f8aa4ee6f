include = "signoff/rotondo_hqs.limits.toml"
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

# Supply points at the middle of each M9 strap, the block's supply pins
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
