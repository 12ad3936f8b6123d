// -----------------------------------------------------------------------------
// probes.vlt
// Testbench probes and forced domain resets
// -----------------------------------------------------------------------------
`verilator_config

// Domain resets and clocks
public_flat_rd -module "chepstow_top" -var "osc_rst_n"
public_flat_rd -module "chepstow_top" -var "sdram_rst_n"
public_flat_rd -module "chepstow_top" -var "keep_rst_n"
public_flat_rd -module "chepstow_top" -var "core_rst_n"
public_flat_rd -module "chepstow_top" -var "bridge_por_n"
public_flat_rd -module "chepstow_top" -var "bridge_rst_n"
public_flat_rd -module "chepstow_top" -var "core_clk"
public_flat_rd -module "chepstow_top" -var "pll_locked"

// Core memory ports and the SDRAM speed bridge
public_flat_rd -module "chepstow_top" -var "mem_cmd_ready"
public_flat_rd -module "chepstow_top" -var "mem_wr_ready"
public_flat_rd -module "chepstow_top" -var "mem_wr_valid"
public_flat_rd -module "chepstow_top" -var "mem_rd_valid"
public_flat_rd -module "chepstow_top" -var "mem_wr_done"
public_flat_rd -module "chepstow_top" -var "core_port_open"

// Host bridge speed bridge and retained sweep state
public_flat_rd -module "host_bridge" -var "core_open"
public_flat_rd -module "host_bridge" -var "bridge_open"
public_flat_rd -module "host_retain" -var "done_tiles"
public_flat_rd -module "host_retain" -var "sweep_state"

// Register bus of the host bridge, for reads of TILES
public_flat_rd -module "host_bridge" -var "bus_valid"
public_flat_rd -module "host_bridge" -var "bus_write"
public_flat_rd -module "host_bridge" -var "bus_index"

// Tile in progress
public_flat_rd -module "stencil_engine" -var "tile_started"
public_flat_rd -module "sweep_sequencer" -var "tile_index"
public_flat_rd -module "sweep_sequencer" -var "state"

// Reset requests that the image raises only together with others. Forcing
// a request still releases its domain through the domain's synchronizer.
forceable -module "clk_reset" -var "power_done"
forceable -module "clk_reset" -var "sdram_arst_n"

// Lock of the bridge PLL, taken away with its clock running
forceable -module "chepstow_top" -var "bridge_locked"
