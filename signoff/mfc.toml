include = ["signoff/mfc.limits.toml", "signoff/mfc_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/orfs/results/asap7/mfc/base/1_synth.v"
odb = "build/orfs/results/asap7/mfc/base/6_final.odb"
gds = "build/orfs/results/asap7/mfc/base/6_final.gds"

[[allow]]
what = "constant_output"
names = ["out_data[20]", "out_data[21]", "out_data[22]", "out_data[23]", "out_data[24]", "out_data[25]", "out_data[26]", "out_data[27]", "out_data[28]", "out_data[29]", "out_data[30]", "out_data[31]"]
reason = "unused bits of the result word, zero by the specification"
