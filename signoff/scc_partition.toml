include = ["signoff/scc_partition.limits.toml", "signoff/scc_partition.coverage.toml"]
design = "designs/scc_partition.json"

[files]
synth = "build/scc_partition/results/asap7/scc_partition/base/1_2_yosys.v"
odb = "build/scc_partition/results/asap7/scc_partition/eco/6_final.odb"
gds = "build/scc_partition/results/asap7/scc_partition/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scc_partition_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/kit/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# partition pins face registers on both sides, so each side gets 700 ps of the cycle
[[timing.port]]
name = "*"
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
