// ----------------------------------------------------------------------------
// rdo_config_pkg.sv  The block's one build setting
// ----------------------------------------------------------------------------
//
// STROBE_SLOTS is the number of strobes held before busy (specification,
// section 10.1). It is set here and nowhere else: the RTL's parameter
// defaults, the flow and ECO makes, and the defaults of every proof and
// equivalence harness read this value.

package rdo_config_pkg;

  localparam int STROBE_SLOTS = 8;

endpackage
