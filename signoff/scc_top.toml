include = ["signoff/scc_top.limits.toml", "signoff/scc_top.bumps.toml", "signoff/scc_top.coverage.toml"]
design = "designs/scc_top.json"

[files]
synth = "build/scc_top/results/asap7/scc_top/base/1_2_yosys.v"
odb = "build/scc_top/results/asap7/scc_top/eco_vt/6_final.odb"
gds = "build/scc_top/results/asap7/scc_top/eco_vt/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/scc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scc_top_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/kit/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "scc_partition"
lef = "build/scc_partition_views/scc_partition.lef"
gds = "build/scc_partition/results/asap7/scc_partition/eco/6_final.gds"
lib = { slow = "build/scc_partition_views/scc_partition_slow.lib", fast = "build/scc_partition_views/scc_partition_fast.lib", typical = "build/scc_partition_views/scc_partition_typical.lib" }

[[allow]]
what = "unread_input"
names = ["cfg_in_data[12]", "cfg_in_data[13]", "cfg_in_data[14]", "cfg_in_data[15]"]
reason = "the command word's bits 15:12 are reserved (write 0 in the interface), so the parser leaves them unread"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched into the netlist after global placement"

# ports of the other mode keep a delay, so that no path goes unconstrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "ev*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "qdr_*"
modes = ["shift"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.acknowledge", "u_crossing.core_up", "u_crossing.core_alive", "u_crossing.core_seen"]
reason = "the configuration handshake: request and acknowledge are four-phase levels, the core's reset flag, its alive flag and the alive flag's echo from the mgmt side are levels that change only around a core reset, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_sync_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through its own two-flop reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.meta", "u_mgmt_reset.rst_sync_n"]
modes = ["func"]
reason = "mgmt_rst_n is asserted asynchronously and released through its own two-flop reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.request_opcode", "u_crossing.request_flip", "u_crossing.request_double", "u_crossing.request_arg"]
to = ["u_crossing.cmd_opcode", "u_crossing.cmd_flip", "u_crossing.cmd_double", "u_crossing.cmd_arg"]
reason = "the command is held while the request is raised and is captured in the core domain only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.payload"]
to = ["u_responder.cfg_out_data"]
reason = "the result is held from the acknowledge until the request falls and is read in the mgmt domain only once the synchronised acknowledge is seen"
