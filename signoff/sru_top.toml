include = ["signoff/sru_top.limits.toml", "signoff/sru_top.bumps.toml"]
design = "designs/sru_top.json"

[files]
synth = "build/sru_top/flow/results/asap7/sru_top/base/1_2_yosys.v"
def = "build/sru_top/flow/results/asap7/sru_top/eco/6_final.def"
gds = "build/sru_top/flow/results/asap7/sru_top/eco/6_final.gds"

# The ECO on the routed top swaps threshold flavours alone: a partition's
# clock leaf or a cell on a setup path to a faster one, and cells on paths
# with slack to a slower one. It moves nothing and changes no wire.

# targets of release 1.2
# The top's own cells keep within their area before the layout was timed
# through the budget views (4,015.1 um2, release run of commit 28b597d), and
# its power at TT stays under release 1.1's 329.34 mW. Power rests on the
# SRAMs' typical-only model, so it is an estimate.
[[goal]]
figure = "cell_area_um2"
max = 4015.1

[[goal]]
figure = "power_mw"
max = 329.33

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
# The SRAMs stand inside the partitions, and their 2 mW each count in the
# partition's own power, which the top takes from the partition's run.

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_snapshot_crossing.acknowledge", "u_ring.u_snapshot_crossing.request", "u_ring.u_tx_mask_crossing.acknowledge", "u_ring.u_tx_mask_crossing.request"]
reason = "request and acknowledge of the ring's held-data handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_tx_mask_crossing.held_data", "u_ring.u_snapshot_crossing.held_data"]
reason = "held data changes only as a new request rises, and a reset of its source withdraws the request but keeps the data for at least three cycles of the receiving clock, so it is stable whenever the receiving side takes it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous and enter through their synchronizers; test mode bypasses them"

[[allow]]
what = "unread_input"
names = ["fab_tx_flit[240]", "fab_tx_flit[241]", "fab_tx_flit[242]", "fab_tx_flit[243]", "fab_tx_flit[244]", "fab_tx_flit[245]", "fab_tx_flit[246]", "fab_tx_flit[247]", "fab_tx_flit[248]", "fab_tx_flit[249]", "fab_tx_flit[250]", "fab_tx_flit[251]", "fab_tx_flit[252]", "fab_tx_flit[253]", "fab_tx_flit[254]", "fab_tx_flit[255]", "fab_tx_flit[496]", "fab_tx_flit[497]", "fab_tx_flit[498]", "fab_tx_flit[499]", "fab_tx_flit[500]", "fab_tx_flit[501]", "fab_tx_flit[502]", "fab_tx_flit[503]", "fab_tx_flit[504]", "fab_tx_flit[505]", "fab_tx_flit[506]", "fab_tx_flit[507]", "fab_tx_flit[508]", "fab_tx_flit[509]", "fab_tx_flit[510]", "fab_tx_flit[511]", "fab_tx_flit[752]", "fab_tx_flit[753]", "fab_tx_flit[754]", "fab_tx_flit[755]", "fab_tx_flit[756]", "fab_tx_flit[757]", "fab_tx_flit[758]", "fab_tx_flit[759]", "fab_tx_flit[760]", "fab_tx_flit[761]", "fab_tx_flit[762]", "fab_tx_flit[763]", "fab_tx_flit[764]", "fab_tx_flit[765]", "fab_tx_flit[766]", "fab_tx_flit[767]"]
reason = "bits 255 to 240 of each transmit slot are ignored, as the interface specification gives"

[[allow]]
what = "constant_output"
names = ["fab_rx_flit[240]", "fab_rx_flit[241]", "fab_rx_flit[242]", "fab_rx_flit[243]", "fab_rx_flit[244]", "fab_rx_flit[245]", "fab_rx_flit[246]", "fab_rx_flit[247]", "fab_rx_flit[248]", "fab_rx_flit[249]", "fab_rx_flit[250]", "fab_rx_flit[251]", "fab_rx_flit[252]", "fab_rx_flit[253]", "fab_rx_flit[254]", "fab_rx_flit[255]", "fab_rx_flit[496]", "fab_rx_flit[497]", "fab_rx_flit[498]", "fab_rx_flit[499]", "fab_rx_flit[500]", "fab_rx_flit[501]", "fab_rx_flit[502]", "fab_rx_flit[503]", "fab_rx_flit[504]", "fab_rx_flit[505]", "fab_rx_flit[506]", "fab_rx_flit[507]", "fab_rx_flit[508]", "fab_rx_flit[509]", "fab_rx_flit[510]", "fab_rx_flit[511]", "fab_rx_flit[752]", "fab_rx_flit[753]", "fab_rx_flit[754]", "fab_rx_flit[755]", "fab_rx_flit[756]", "fab_rx_flit[757]", "fab_rx_flit[758]", "fab_rx_flit[759]", "fab_rx_flit[760]", "fab_rx_flit[761]", "fab_rx_flit[762]", "fab_rx_flit[763]", "fab_rx_flit[764]", "fab_rx_flit[765]", "fab_rx_flit[766]", "fab_rx_flit[767]"]
reason = "bits 255 to 240 of each receive slot are zero, as the interface specification gives"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flip-flops and the links between partition chains are added by the layout flow after synthesis"
