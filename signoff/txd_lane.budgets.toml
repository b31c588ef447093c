# Decode lane port budgets
# Written by scripts/lane_budgets.py from constraints/txd_lane.budgets.tsv, like the lane's constraints, so that the two agree.

[[timing.port]]
name = "link_cmd_*"
modes = ["func", "shift"]
input_ns = [0.010, 0.375]

[[timing.port]]
name = "link_qtr_*"
modes = ["func", "shift"]
input_ns = [-0.005, 0.610]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.040, 0.530]

[[timing.port]]
name = "link_free"
modes = ["func", "shift"]
output_ns = [0.010, 0.405]

[[timing.port]]
name = "tex_ready"
modes = ["func", "shift"]
input_ns = [-0.030, 0.520]

[[timing.port]]
name = "tex_valid"
modes = ["func", "shift"]
output_ns = [-0.020, 0.465]

[[timing.port]]
name = "tex_data*"
modes = ["func", "shift"]
output_ns = [-0.020, 0.480]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.045, 0.710]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.055, 0.535]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.045, 4.320]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.055, 4.265]
