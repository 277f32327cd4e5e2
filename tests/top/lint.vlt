`verilator_config

// Kit cell models
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"

// Top's own scan inputs
// The flow stitches the top's chains onto scan_in[89:80], so the RTL leaves them open.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/crypto_tile.sv" -match "*scan_in*"
