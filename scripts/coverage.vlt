// ============================================================================
// coverage.vlt : line coverage of the design sources only
// ============================================================================
`verilator_config

coverage_off -file "tb/*"
