include = ["signoff/sru_module.limits.toml", "signoff/budgets/sru_module_v2.toml"]
design = "designs/sru_module.json"
patience = 3  # the FIFO read-enable mutant's equivalence proof takes about 30 s and ran out of time on a loaded machine

[files]
synth = "build/sru_module/flow/results/asap7/sru_module/base/1_2_yosys.v"
def = "build/sru_module/flow/results/asap7/sru_module/base/6_final.def"
gds = "build/sru_module/flow/results/asap7/sru_module/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/sru_module/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sru_module/shift.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition carries the test ports of the interface at every level, but holds no reset synchronizer, so nothing inside it reads test_mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops and chains are added by the layout flow after synthesis"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_snapshot.request", "u_registers.u_snapshot.acknowledge"]
reason = "request and acknowledge of the counter snapshot's handshake, each through two flip-flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_snapshot.held_data"]
to = ["u_registers.u_snapshot.destination_data"]
reason = "the snapshot word changes only as a new request rises, and a core reset withdraws the request but keeps the word for 32 clk cycles more, so it is stable whenever the ring side can load it on the synchronized request"
