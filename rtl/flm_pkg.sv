// -----------------------------------------------------------------------------
// flm_pkg.sv
// Size shared by the top and the hardened slice
// -----------------------------------------------------------------------------

// The size is chosen when a build starts: FLM_USERS_PER_SLICE=3 builds the
// twelve-user derivative, and without the define the eight-user design is
// built.
`ifndef FLM_USERS_PER_SLICE
`define FLM_USERS_PER_SLICE 2
`endif

package flm_pkg;

    // Users per slice, 2 to 4. The slice is hardened once at this value and
    // instantiated without a parameter override, so the top takes its own
    // default from here as well.
    localparam int USERS_PER_SLICE = `FLM_USERS_PER_SLICE;

endpackage
