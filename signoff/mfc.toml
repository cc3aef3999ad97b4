include = "signoff/mfc.limits.toml"
design = "design.json"

[files]
synth = "build/orfs/results/asap7/mfc/base/1_synth.v"
odb = "build/orfs/results/asap7/mfc/base/6_final.odb"
gds = "build/orfs/results/asap7/mfc/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mfc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched into eight chains after placement"

[[allow]]
what = "unread_input"
names = ["in_tdata[255:176]"]
reason = "reserved bits of the pixel and configuration beats, never read"
