#==============================================================================
# lane_fast_ports.toml
# Lane port budgets of the 1.1 GHz grade
#==============================================================================

# Minimum input delays of the grade's lane, as its constraints give them:
# the earliest arrival that the cluster gives at each pin group, less a
# 10 ps margin. These entries come before the lane's common ones so that
# they bind for these ports; every other port keeps those.

#---- func ----
[[timing.port]]
name      = ["fill_data*"]
modes     = ["func"]
input_ns  = [0.007, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["fill_valid"]
modes     = ["func"]
input_ns  = [0.013, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["fill_desc"]
modes     = ["func"]
input_ns  = [0.046, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["ctl_restart"]
modes     = ["func"]
input_ns  = [0.068, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_data*"]
modes     = ["func"]
input_ns  = [0.021, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_thr_valid"]
modes     = ["func"]
input_ns  = [0.040, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_thr*"]
modes     = ["func"]
input_ns  = [0.014, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_pos*"]
modes     = ["func"]
input_ns  = [0.027, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_newset"]
modes     = ["func"]
input_ns  = [0.028, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_slot"]
modes     = ["func"]
input_ns  = [0.028, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_query*"]
modes     = ["func"]
input_ns  = [0.037, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_word*"]
modes     = ["func"]
input_ns  = [0.042, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_valid"]
modes     = ["func"]
input_ns  = [0.049, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["thr_value*"]
modes     = ["func"]
input_ns  = [0.018, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["thr_query*"]
modes     = ["func"]
input_ns  = [0.023, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["thr_valid"]
modes     = ["func"]
input_ns  = [0.023, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["score_credit"]
modes     = ["func"]
input_ns  = [0.004, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]"]
modes     = ["func"]
input_ns  = [0.029, 0.5454]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0


#---- shift ----
[[timing.port]]
name      = ["fill_data*"]
modes     = ["shift"]
input_ns  = [0.007, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["fill_valid"]
modes     = ["shift"]
input_ns  = [0.013, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["fill_desc"]
modes     = ["shift"]
input_ns  = [0.046, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["ctl_restart"]
modes     = ["shift"]
input_ns  = [0.068, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_data*"]
modes     = ["shift"]
input_ns  = [0.021, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_thr_valid"]
modes     = ["shift"]
input_ns  = [0.040, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_thr*"]
modes     = ["shift"]
input_ns  = [0.014, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_pos*"]
modes     = ["shift"]
input_ns  = [0.027, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_newset"]
modes     = ["shift"]
input_ns  = [0.028, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_slot"]
modes     = ["shift"]
input_ns  = [0.028, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_query*"]
modes     = ["shift"]
input_ns  = [0.037, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_word*"]
modes     = ["shift"]
input_ns  = [0.042, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["qload_valid"]
modes     = ["shift"]
input_ns  = [0.049, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["thr_value*"]
modes     = ["shift"]
input_ns  = [0.018, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["thr_query*"]
modes     = ["shift"]
input_ns  = [0.023, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["thr_valid"]
modes     = ["shift"]
input_ns  = [0.023, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["score_credit"]
modes     = ["shift"]
input_ns  = [0.004, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]"]
modes     = ["shift"]
input_ns  = [0.029, 6.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0
