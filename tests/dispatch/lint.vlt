`verilator_config
// Scan ports are stitched by the flow
lint_off -rule UNUSEDSIGNAL -file "*/session_dispatch.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*/session_dispatch.sv" -match "*scan_in*"
// Reserved sideband bits, and the egress and last bits of done beats
lint_off -rule UNUSEDSIGNAL -file "*/dispatch_input_stage.sv" -match "*in_sb*"
lint_off -rule UNUSEDSIGNAL -file "*/dispatch_done_queue.sv" -match "*done_ctrl*"
// Reserved bits of the mode word
lint_off -rule UNUSEDSIGNAL -file "*/dispatch_beat_former.sv" -match "*mode_word*"
