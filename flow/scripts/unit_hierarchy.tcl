# ----------------------------------------------------------------------
# unit_hierarchy.tcl
# Unit modules kept through synthesis for the unit regions
# ----------------------------------------------------------------------

# Flat synthesis names only registers after their unit (runs/r12), so the
# units that the regions place keep their hierarchy and every mapped cell
# carries the unit's path. The delay line stays flat, since it belongs to
# no region and the SRAM scripts find its cells by their flat names.
foreach unit {u_fe_nco u_fe_derotator u_fe_farrow u_gi_correlator u_cp_correlator
              u_sp_estimator u_loop_filters u_sym_timing u_ahb_slave u_reg_bridge u_reg_file} {
  setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/$unit %M
}
