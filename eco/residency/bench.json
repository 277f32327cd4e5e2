{
  "files": ["tb/packet_monitor.sv"]
}
