# Crypto tile top-level sign-off, release 1.1 (32-bit counter ECO in dispatch)
include = ["signoff/crypto_tile.limits.toml", "signoff/crypto_tile.power.toml"]
design = "build/eco/ctr32/crypto_tile.json"

[files]
synth = "build/eco/ctr32/crypto_tile/synth.v"
def = "build/eco/ctr32/crypto_tile/final.def"
gds = "build/eco/ctr32/crypto_tile/views/crypto_tile.gds"

# Release 1.0 netlist of the top, which the change leaves as it is
# The top's layout file is release 1.0's own DEF, copied beside the new dispatch, so its placement, pins, pin
# order, outline and wires are those of release 1.0 by construction, and sign-off compares the netlist alone.
[frozen]
start = "build/crypto_tile/views/crypto_tile.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the change is inside dispatch, whose new views the top takes as they are"

# Size of the change at the top: none
# Cells moved and nets rerouted are counted only against a start layout, and the top's layout file is the start
# itself, so they are none by construction.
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
lef = "build/eco/ctr32/session_dispatch/views/session_dispatch.lef"
gds = "build/eco/ctr32/session_dispatch/views/session_dispatch.gds"
lib = { slow = "build/eco/ctr32/session_dispatch/views/session_dispatch.slow.lib", typical = "build/eco/ctr32/session_dispatch/views/session_dispatch.typical.lib", fast = "build/eco/ctr32/session_dispatch/views/session_dispatch.fast.lib" }
report = "build/signoff/session_dispatch_eco/report.json"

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
