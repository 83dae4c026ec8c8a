`verilator_config
// =====================================================================
//  faults.vlt   Upset targets, writable in the fault build only
// =====================================================================

public_flat_rw -module "tmr_copy"      -var "state"
public_flat_rw -module "tmr_sync_copy" -var "state"
public_flat_rw -module "ebr_512x36"    -var "mem"
public_flat_rw -module "ebr_1024x18"   -var "mem"
public_flat_rw -module "async_fifo"    -var "mem"
public_flat_rw -module "mac_rx"        -var "in_byte"
public_flat_rw -module "mac_rx"        -var "assembly"
public_flat_rw -module "mac_rx"        -var "word"
public_flat_rw -module "mac_tx"        -var "word"
public_flat_rw -module "mac_tx"        -var "wire_byte"
public_flat_rw -module "mac_tx"        -var "crc_byte"
public_flat_rw -module "ecc_ram"       -var "rd_double"
