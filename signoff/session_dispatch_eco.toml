# Session dispatch sign-off, release 1.1 (32-bit counter ECO)
include = "signoff/session_dispatch.limits.toml"
design = "build/eco/ctr32/session_dispatch.json"

[files]
synth = "build/eco/ctr32/session_dispatch/synth.v"
def = "build/eco/ctr32/session_dispatch/final.def"
gds = "build/eco/ctr32/session_dispatch/views/session_dispatch.gds"

# Release 1.0 layout that the change starts from
# The netlist, logic and base layers change by the new gates and their wires, so they are left out.
[frozen]
start = "build/session_dispatch/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the change adds gates and wires to the 1.0 layout and moves none of its cells"

# Size of the change, from the edit list of make eco-patch before the layout stage ran
# The list gates 107 carry nets, so the plan is 107 gates, one inverter of the select and at most eight buffers
# of its tree, on 107 carry nets, 107 gated nets, the select's nets and their neighbours. Fillers do not count.
[[goal]]
figure = "cells_added"
max = 116

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 240

[[mode]]
name = "func"
sdc = ["constraints/session_dispatch.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/session_dispatch.shift.sdc"]

# Port budgets from the 30% rule: the partition keeps 375 ps of 1,250 and 3 ns of 10 ns
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.875]
output_ns = [0.0, 0.875]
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

# Faults of the new logic, each planted as a further patch of the ECO copy
[[fault]]
name = "ctr32_carry_into_bit_32"
patch = "eco/ctr32/faults/ctr32_carry_into_bit_32.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "ctr32_carry_into_bit_64"
patch = "eco/ctr32/faults/ctr32_carry_into_bit_64.patch"
build = "make eco-sources"
fails = "bench"

[[fault]]
name = "ctr32_from_decrypt_bit"
patch = "eco/ctr32/faults/ctr32_from_decrypt_bit.patch"
build = "make eco-sources"
fails = "bench"
