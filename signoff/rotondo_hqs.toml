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
