// ============================================================================
// files.f : bench sources of the divided clock start simulation
// ============================================================================
tb/models/fakeram_256x128.sv
tests/phase/phase_probe.sv
tests/phase/phase_tb.sv
