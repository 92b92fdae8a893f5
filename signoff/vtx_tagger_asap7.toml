include = "signoff/vtx_tagger_asap7.limits.toml"
design = "designs/vtx_tagger_asap7.json"

[files]
synth = "build/vtx_tagger_asap7/results/asap7/vtx_tagger/base/1_2_yosys.v"
odb = "build/vtx_tagger_asap7/results/asap7/vtx_tagger/base/6_final.odb"
gds = "build/vtx_tagger_asap7/results/asap7/vtx_tagger/base/6_final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func/vtx_tagger_asap7.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/vtx_tagger_asap7.sdc"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
