// ----------------------------------------------------------------------
// mfmv_config_pkg.sv  Build-time sizing of the unit
// ----------------------------------------------------------------------

package mfmv_config_pkg;

  // Projection lanes per slice, set from the first synthesis
  parameter int LANES = 1;

endpackage
