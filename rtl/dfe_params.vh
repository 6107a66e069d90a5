// ----------------------------------------------------------------------------
// dfe_params.vh  Shared sizing constants of Alabaster-DFE
// ----------------------------------------------------------------------------

`ifndef DFE_PARAMS_VH
`define DFE_PARAMS_VH

// shaping FIR length, 24 to 48, even
`ifndef SHAPING_TAPS
`define SHAPING_TAPS 24
`endif

`endif
