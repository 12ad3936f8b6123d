// -----------------------------------------------------------------------------
// flash_probes.vlt
// Flash and reload nets that the testbench reads
// -----------------------------------------------------------------------------
`verilator_config

// The serial clock leaves through USRMCLK and has no port
public_flat_rd -module "flash_mclk" -var "cclk"

// A released output reads as 0 in two-state simulation, so PROGRAMN is seen
// at its driver
public_flat_rd -module "flash_port" -var "programn_low"

// Start of the watchdog count
public_flat_rd -module "clk_reset" -var "osc_rst_n"
