`verilator_config
// -----------------------------------------------------------------------------
// trace_probes.vlt
// Top-level signals the trace scenario reads
// -----------------------------------------------------------------------------

// Clock and reset
public_flat_rd -module "chepstow_top" -var "core_clk"
public_flat_rd -module "chepstow_top" -var "core_rst_n"

// Trace sources
public_flat_rd -module "chepstow_top" -var "mem_cmd_valid"
public_flat_rd -module "chepstow_top" -var "mem_cmd_ready"
public_flat_rd -module "chepstow_top" -var "mem_cmd_write"
public_flat_rd -module "chepstow_top" -var "mem_cmd_addr"
public_flat_rd -module "chepstow_top" -var "mem_cmd_len"
public_flat_rd -module "chepstow_top" -var "status"
public_flat_rd -module "chepstow_top" -var "control"

// Register bus and word reads
public_flat_rd -module "chepstow_top" -var "ext_valid"
public_flat_rd -module "chepstow_top" -var "ext_write"
public_flat_rd -module "chepstow_top" -var "ext_index"
public_flat_rd -module "chepstow_top" -var "ext_write_data"
public_flat_rd -module "chepstow_top" -var "trace_read_valid"
public_flat_rd -module "chepstow_top" -var "trace_read_index"
