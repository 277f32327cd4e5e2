# Session dispatch sign-off, release 1.5: the residency rule changed in metal only on the release 1.4 layout
include = "signoff/session_dispatch.limits.toml"
design = "build/release_1_5/session_dispatch.json"

# The design list, the synthesized netlist and the layout of the patched copy of the sources
[files]
synth = "build/release_1_5/session_dispatch/synth.v"
def = "build/release_1_5/metal/session_dispatch/final.def"
gds = "build/release_1_5/metal/session_dispatch/views/session_dispatch.gds"

# Routed release 1.4 layout that the change starts from
# The change rewires three spare cells by eco/residency/residency.edits, so only metal and vias may differ.
[frozen]
start = "build/session_dispatch/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change: spare gates rewired, every cell and filler kept in place"

# Size of the change: no cell added, removed, moved or resized, the nine nets of the edit list (the three new
# nets, the three nets that gain or lose a pin and the three clusters' tie nets) and one neighbour that the router
# may move to make way for them, as the metal-only rehearsals measured
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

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

# Deliberate faults, each planted as a further patch of the release 1.5 copy, which make residency-sources applies
# (the build folder can be a link that patch does not follow): the new rule's three, and release 1.1's three of
# the 32-bit counter
[[fault]]
name = "residency_chain_clears"
patch = "eco/residency/faults/residency_chain_clears.patch"
build = "make residency-sources"
fails = "bench"

[[fault]]
name = "residency_key_hi_keeps"
patch = "eco/residency/faults/residency_key_hi_keeps.patch"
build = "make residency-sources"
fails = "bench"

[[fault]]
name = "residency_mode_keeps"
patch = "eco/residency/faults/residency_mode_keeps.patch"
build = "make residency-sources"
fails = "bench"

[[fault]]
name = "ctr32_carry_into_bit_32"
patch = "eco/residency/faults/ctr32_carry_into_bit_32.patch"
build = "make residency-sources"
fails = "bench"

[[fault]]
name = "ctr32_carry_into_bit_64"
patch = "eco/residency/faults/ctr32_carry_into_bit_64.patch"
build = "make residency-sources"
fails = "bench"

[[fault]]
name = "ctr32_from_decrypt_bit"
patch = "eco/residency/faults/ctr32_from_decrypt_bit.patch"
build = "make residency-sources"
fails = "bench"

# Targets of release 1.5, those of release 1.4: the functional clock at 1.111 ns at most, met with the margins
# that a metal-only change needs (10 ps of setup at SS, 3 ps of hold), and power no higher than release 1.4's bar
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

# Packet workload of release 1.5 (specification, "Packet workload (release 1.5)"): one CHAIN write and four blocks
# a packet, AES-128 CTR, at 8 sessions every key stays resident (183 cycles a packet), and at 12 every packet
# loads its key (290 cycles), as under release 1.4's rule
[[goal]]
figure = "bench_packet_block_interval_cycles"
min = 45.75
max = 45.75

[[goal]]
figure = "bench_packet_block_interval_cycles_12_sessions"
min = 72.5
max = 72.5
