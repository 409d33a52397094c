// ----------------------------------------------------------------------
// public.vlt
// Testbench ports read by the simulation main
// ----------------------------------------------------------------------

`verilator_config
public_flat_rd -module "hunter_sync_tb" -var "fe_valid"
public_flat_rd -module "hunter_sync_tb" -var "car_valid"
public_flat_rd -module "hunter_sync_tb" -var "htrans"
