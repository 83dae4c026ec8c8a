`verilator_config
// =====================================================================
//  public.vlt   Memories and flags the bench upsets
// =====================================================================

public_flat_rw -module "ebr_1024x18" -var "mem"
public_flat_rw -module "link_tx"     -var "length_ram"
public_flat_rw -module "ecc_ram"     -var "rd_double"
public_flat_rd -module "link_tx"     -var "act_push_ram"
