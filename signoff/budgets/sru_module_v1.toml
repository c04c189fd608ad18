# First port budgets of the partition, from the top floorplan's worst (end)
# instance. Each delay counts from the mean clock arrival at the partition's
# registers. Ports are named by their interface group, so a port added to a
# group takes the group's budget.

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["tx_row_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rx_align_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rst_n", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.350]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["phy_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ring_*", "scan_in[4]", "scan_out[4]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0
