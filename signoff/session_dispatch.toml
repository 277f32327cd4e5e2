# Session dispatch partition sign-off
include = "signoff/session_dispatch.limits.toml"
design = "designs/session_dispatch.json"

[files]
synth = "build/session_dispatch/synth.v"
def = "build/session_dispatch/final.def"
gds = "build/session_dispatch/views/session_dispatch.gds"

# Modes, each timed in a session of its own
# The design's flow.sdc names both files, because the flow reads the shift constraints for one repair pass, so the
# sdc check notes that the main mode does not list constraints/session_dispatch.shift.sdc. Listing it there would
# read both files in one session, where the shift clock of 10 ns replaces the functional one.
[[mode]]
name = "func"
sdc = ["constraints/session_dispatch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/session_dispatch.shift.sdc"]

# Port budgets from the 30% rule: the partition keeps 333 ps of 1,111 and 3 ns of 10 ns
# Minimum delays from scripts/port_budgets.py on the top's flat timing at FF and SS, in both modes; a negative
# output minimum holds the output past the mean clock arrival for the top's capture registers
[[timing.port]]                    # ingress in, ingress credit out
name = "in_*"
modes = ["func"]
input_ns = [-0.025, 0.778]
output_ns = [-0.050, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # request credits in
name = "req*_credit"
modes = ["func"]
input_ns = [-0.025, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # requests out
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [-0.055, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # done in, done credit out
name = "done_*"
modes = ["func"]
input_ns = [-0.010, 0.778]
output_ns = [-0.040, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # reset
name = "rst_n"
modes = ["func"]
input_ns = [-0.025, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan enable
name = "scan_en"
modes = ["func"]
input_ns = [0.045, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # ingress in, ingress credit out
name = "in_*"
modes = ["shift"]
input_ns = [-0.025, 7.0]
output_ns = [-0.050, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # request credits in
name = "req*_credit"
modes = ["shift"]
input_ns = [-0.025, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # requests out
name = "req*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [-0.055, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # done in, done credit out
name = "done_*"
modes = ["shift"]
input_ns = [-0.010, 7.0]
output_ns = [-0.040, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # reset
name = "rst_n"
modes = ["shift"]
input_ns = [-0.025, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan enable
name = "scan_en"
modes = ["shift"]
input_ns = [0.045, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]                    # scan in, held low in func
name = "scan_in*"
modes = ["shift"]
input_ns = [-0.130, 7.0]
output_ns = [0.0, 7.0]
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
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["in_sb[13]", "in_sb[14]", "in_sb[15]", "done_ctrl[11]", "done_ctrl[14]"]
reason = "the sideband's reserved bits, and the egress and last bits of a done beat, which dispatch does not need"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Deliberate faults of the residency rule, each of which the dispatch cases must catch, since the tile bench
# passes under either rule
[[fault]]
name = "residency_chain_clears"
patch = "signoff/faults/residency_chain_clears.patch"
command = "bash tests/dispatch/run.sh chain_keeps_residency key_then_chain mode_then_block"
says = "dispatch tests: FAIL"

[[fault]]
name = "residency_key_hi_keeps"
patch = "signoff/faults/residency_key_hi_keeps.patch"
command = "bash tests/dispatch/run.sh chain_keeps_residency key_then_chain mode_then_block"
says = "dispatch tests: FAIL"

[[fault]]
name = "residency_mode_keeps"
patch = "signoff/faults/residency_mode_keeps.patch"
command = "bash tests/dispatch/run.sh chain_keeps_residency key_then_chain mode_then_block"
says = "dispatch tests: FAIL"

# Deliberate faults of the 32-bit counter, each of which the bench must catch
[[fault]]
name = "ctr32_carry_into_bit_32"
patch = "signoff/faults/ctr32_carry_into_bit_32.patch"
fails = "bench"

[[fault]]
name = "ctr32_carry_into_bit_64"
patch = "signoff/faults/ctr32_carry_into_bit_64.patch"
fails = "bench"

[[fault]]
name = "ctr32_from_decrypt_bit"
patch = "signoff/faults/ctr32_from_decrypt_bit.patch"
fails = "bench"

# Targets of release 1.6, the 900 MHz grade with spare cells of release 1.4: the functional clock at 1.111 ns at most, met with the
# margins that a metal-only change needs (10 ps of setup at SS, 3 ps of hold), and power at the workload's activity
# no higher than 900/800 of release 1.2's 38.10 mW (signoff-make-6)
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
max = 42.862
