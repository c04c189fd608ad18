include = ["signoff/sru_top.limits.toml", "signoff/sru_top.bumps.toml"]
design = "designs/sru_top.json"

[files]
synth = "build/sru_top/flow/results/asap7/sru_top/base/1_2_yosys.v"
def = "build/sru_top/flow/results/asap7/sru_top/base/6_final.def"
gds = "build/sru_top/flow/results/asap7/sru_top/base/6_final.gds"

[[macro]]
name = "sru_module"
lef = "build/sru_module/flow/results/asap7/sru_module/base/sru_module.lef"
gds = "build/sru_module/flow/results/asap7/sru_module/base/6_final.gds"
lib = { slow = "build/sru_module/flow/results/asap7/sru_module/base/sru_module_slow.lib", typical = "build/sru_module/flow/results/asap7/sru_module/base/sru_module_typical.lib", fast = "build/sru_module/flow/results/asap7/sru_module/base/sru_module_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sru_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_top/shift.sdc"]

# Scan ports in function mode join the end partitions' scan pins directly,
# so they take budgets inside the partitions' own: 2.0 ns beside 2.5 on the
# ring chains, 0.2 ns beside 0.4 on the core chains.
[[timing.port]]
name = ["scan_in[4]", "scan_in[9]", "scan_out[4]", "scan_out[9]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_snapshot_crossing.acknowledge", "u_ring.u_snapshot_crossing.request", "u_ring.u_tx_mask_crossing.acknowledge", "u_ring.u_tx_mask_crossing.request"]
reason = "request and acknowledge of the ring's held-data handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_tx_mask_crossing.held_data", "u_ring.u_snapshot_crossing.held_data"]
reason = "held data, taken on the synchronized request while the source holds it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous and enter through their synchronizers; test mode bypasses them"


[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flip-flops and the links between partition chains are added by the layout flow after synthesis"
