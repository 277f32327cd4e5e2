# Crypto tile top-level sign-off
include = ["signoff/crypto_tile.limits.toml", "signoff/crypto_tile.power.toml"]
design = "designs/crypto_tile.json"

[files]
synth = "build/crypto_tile/synth.v"
def = "build/crypto_tile/final.def"
gds = "build/crypto_tile/views/crypto_tile.gds"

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
lef = "build/session_dispatch/views/session_dispatch.lef"
gds = "build/session_dispatch/views/session_dispatch.gds"
lib = { slow = "build/session_dispatch/views/session_dispatch.slow.lib", typical = "build/session_dispatch/views/session_dispatch.typical.lib", fast = "build/session_dispatch/views/session_dispatch.fast.lib" }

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

# The stitch puts 20 of the top's flops ahead of each engine chain, so the engines' scan inputs are rewired at
# layout and carry a top flop's output in functional mode. They are held at 0 in this comparison: each engine's
# own comparison proves its function with scan_en at 0 equal to its RTL for every value of its scan inputs.
[[inserted]]
hold = { scan_en = 0, "u_engine_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement, which rewires the engines' scan inputs"

# Targets of release 1.6, the 900 MHz grade with spare cells of release 1.4: the functional clock at 1.111 ns at most, met with the
# margins that a metal-only change needs (10 ps of setup at SS, 3 ps of hold), and power at the workload's activity
# no higher than 900/800 of release 1.2's 197.94 mW (signoff-make-6)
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

# Packet workload of release 1.5, which release 1.6 keeps (specification, "Packet workload (release 1.5)"): one CHAIN
# write and four blocks a packet, AES-128 CTR. At 8 sessions every key stays resident (183 cycles a packet), and at
# 12 every packet loads its key (290 cycles).
[[goal]]
figure = "bench_packet_block_interval_cycles"
min = 45.75
max = 45.75

[[goal]]
figure = "bench_packet_block_interval_cycles_12_sessions"
min = 72.5
max = 72.5

# Deliberate faults of the egress credit count and the merge buffers, which the tile stream tests must catch,
# since no run of the tile bench holds 32 egress credits at once and its workload runs no OFB
[[fault]]
name = "egress_credits_5_bits"
patch = "signoff/faults/egress_credits_5_bits.patch"
command = "python3 tests/top/run_stream_tests.py --case egress_credits_32"
says = "stream tests: FAIL"

[[fault]]
name = "merge_buffer_4_entries"
patch = "signoff/faults/merge_buffer_4_entries.patch"
command = "python3 tests/top/run_stream_tests.py --case ofb_encrypt_rate"
says = "stream tests: FAIL"
