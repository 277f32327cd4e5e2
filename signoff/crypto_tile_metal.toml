# Crypto tile top-level sign-off, metal-only rehearsal in dispatch on the release 1.4 trial layout
include = ["signoff/crypto_tile.limits.toml", "signoff/crypto_tile.power.toml"]
design = "designs/crypto_tile.json"

# The top's layout and netlist are its routed 1.4 trial files, copied beside the changed dispatch by
# make metal-eco-top, and its stream is merged again with the changed dispatch.
[files]
synth = "build/crypto_tile/synth.v"
def = "build/metal/crypto_tile/final.def"
gds = "build/metal/crypto_tile/views/crypto_tile.gds"

# Routed top that the change starts from
# Its layout file is the start itself, which sign-off refuses as a start ("frozen.start is the final layout
# itself"), so the table starts from the top's netlist, and the base layers, pins and outline of the top are
# those of the start by construction.
[frozen]
start = "build/crypto_tile/views/crypto_tile.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the change is inside dispatch, whose new views the routed top takes as they are"

# Size of the change at the top: none
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/crypto_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crypto_tile.shift.sdc"]

[[macro]]
name = "cipher_engine"
lef = "build/cipher_engine/views/cipher_engine.lef"
gds = "build/cipher_engine/views/cipher_engine.gds"
lib = { slow = "build/cipher_engine/views/cipher_engine.slow.lib", typical = "build/cipher_engine/views/cipher_engine.typical.lib", fast = "build/cipher_engine/views/cipher_engine.fast.lib" }

[[macro]]
name = "session_dispatch"
lef = "build/metal/session_dispatch/views/session_dispatch.lef"
gds = "build/metal/session_dispatch/views/session_dispatch.gds"
lib = { slow = "build/metal/session_dispatch/views/session_dispatch.slow.lib", typical = "build/metal/session_dispatch/views/session_dispatch.typical.lib", fast = "build/metal/session_dispatch/views/session_dispatch.fast.lib" }
report = "build/signoff/session_dispatch_metal/report.json"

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
what = "constant_output"
names = ["egr_sb[8]", "egr_sb[9]", "egr_sb[10]", "egr_sb[11]", "egr_sb[13]", "egr_sb[14]", "egr_sb[15]"]
reason = "every egress beat has type 0 and zero reserved bits, as the interface specifies"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Targets of release 1.3, the 900 MHz grade: the functional clock at 1.111 ns at most, met at every corner, and
# power at the workload's activity no higher than 900/800 of release 1.2's 197.94 mW (signoff-make-6)
[[goal]]
figure = "period_ns"
max = 1.111

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0

[[goal]]
figure = "power_mw"
max = 222.683
