# Crypto tile top-level sign-off, release 1.5: release 1.4's top on dispatch's changed views
include = ["signoff/crypto_tile.limits.toml", "signoff/crypto_tile.power.toml"]
design = "build/release_1_5/crypto_tile.json"

# The top's own layout is release 1.4's, and its stream is merged again with the changed dispatch
[files]
synth = "build/crypto_tile/synth.v"
def = "build/release_1_5/metal/crypto_tile/final.def"
gds = "build/release_1_5/metal/crypto_tile/views/crypto_tile.gds"

# Routed release 1.4 netlist of the top
# The top's layout is unchanged, and sign-off refuses a frozen start that equals the final layout, so the start is
# the top's netlist, which freezes what a netlist can hold.
[frozen]
start = "build/crypto_tile/views/crypto_tile.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the change lies inside dispatch; the top keeps every port, cell, connection and clock tree sink of release 1.4"

# Modes, each timed in a session of its own
# The design's flow.sdc names both files, because the flow reads the shift constraints for one repair pass, so the
# sdc check notes that the main mode does not list constraints/crypto_tile.shift.sdc. Listing it there would
# read both files in one session, where the shift clock of 10 ns replaces the functional one.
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
lef = "build/release_1_5/metal/session_dispatch/views/session_dispatch.lef"
gds = "build/release_1_5/metal/session_dispatch/views/session_dispatch.gds"
lib = { slow = "build/release_1_5/metal/session_dispatch/views/session_dispatch.slow.lib", typical = "build/release_1_5/metal/session_dispatch/views/session_dispatch.typical.lib", fast = "build/release_1_5/metal/session_dispatch/views/session_dispatch.fast.lib" }
report = "build/release_1_5/metal/signoff/session_dispatch/report.json"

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

# Targets of release 1.5, those of release 1.4: the functional clock at 1.111 ns at most, met with the margins that a
# metal-only change needs (10 ps of setup at SS, 3 ps of hold), and power no higher than release 1.4's bar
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
max = 222.683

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
