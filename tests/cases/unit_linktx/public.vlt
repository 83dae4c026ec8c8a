`verilator_config
// =====================================================================
//  public.vlt   Memories the bench upsets
// =====================================================================

public_flat_rw -module "ebr_1024x18" -var "mem"
public_flat_rw -module "link_tx"     -var "length_ram"
