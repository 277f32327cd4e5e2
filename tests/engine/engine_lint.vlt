`verilator_config
// Simulation models of the macros are not engine code
lint_off -file "*rtl/macros/*"

// The encoding package mirrors every value of the instruction set, used or not
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"

// The scan inputs reach their flops only when the flow stitches the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/cipher_engine.sv" -match "*'scan_in'*"

// With LRF_DEPTH 16 the thread bit replaces the top bit of the 4-bit entry field
lint_off -rule UNUSEDSIGNAL -file "*rtl/engine/engine_datapath.sv" -match "*'entry'*"
