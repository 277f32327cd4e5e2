# Cipher engine partition sign-off
include = "signoff/cipher_engine.limits.toml"
design = "designs/cipher_engine.json"

[files]
synth = "build/cipher_engine/synth.v"
def = "build/cipher_engine/final.def"
gds = "build/cipher_engine/views/cipher_engine.gds"

# Modes, each timed in a session of its own
# The design's flow.sdc names both files, because the flow reads the shift constraints for one repair pass, so the
# sdc check notes that the main mode does not list constraints/cipher_engine.shift.sdc. Listing it there would
# read both files in one session, where the shift clock of 10 ns replaces the functional one.
[[mode]]
name = "func"
sdc = ["constraints/cipher_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cipher_engine.shift.sdc"]

# Port budgets from the 30% rule: the partition keeps 333 ps of 1,111 and 3 ns of 10 ns
# Minimum delays from scripts/port_budgets.py on the top's flat timing at FF and SS, in both modes; a negative
# output minimum holds the output past the mean clock arrival for the top's capture registers
[[timing.port]]                    # request credit out
name = "req_credit"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [-0.050, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # request in
name = "req_*"
modes = ["func"]
input_ns = [-0.010, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # response credit in
name = "rsp_credit"
modes = ["func"]
input_ns = [0.010, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # response out
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [-0.065, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan enable
name = "scan_en"
modes = ["func"]
input_ns = [-0.035, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan out
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [-0.005, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # request credit out
name = "req_credit"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [-0.050, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # request in
name = "req_*"
modes = ["shift"]
input_ns = [-0.010, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # response credit in
name = "rsp_credit"
modes = ["shift"]
input_ns = [0.010, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # response out
name = "rsp_*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [-0.065, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan enable
name = "scan_en"
modes = ["shift"]
input_ns = [-0.035, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan in, held low in func
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.115, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan out
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [-0.005, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["req_ctrl[17]"]
reason = "the engine takes the direction from the program entry, which carries the decrypt bit too"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Targets of release 1.6, the 900 MHz grade with spare cells of release 1.4: the functional clock at 1.111 ns at most, met with the
# margins that a metal-only change needs (10 ps of setup at SS, 3 ps of hold), and power at the workload's activity
# no higher than 900/800 of release 1.2's 39.17 mW (signoff-make-6)
[[goal]]
figure = "period_ns"
max = 1.111

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.003

[[goal]]
figure = "power_mw"
max = 44.066

# Deliberate fault of the response space, which the engine's block rate test must catch
[[fault]]
name = "response_space_4_entries"
patch = "signoff/faults/response_space_4_entries.patch"
command = "python3 tests/engine/run_mode_rate.py --case ofb"
says = "mode rate: FAIL"
