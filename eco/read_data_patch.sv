// ==============================================================================
// read_data_patch.sv : statistics reads merged into the register read data
// ==============================================================================

// The ECO keeps release 1.0's read multiplexer and ORs the two new registers
// into the D input of each reg_rdata flop. The old multiplexer reads 0 at
// 0x060 and 0x064, so the result equals the new RTL's for every state. Inputs
// ending in _n come from flop QN pins.
module read_data_patch (
  input  logic        test_mode,
  input  logic        rst_n,
  input  logic        reset_stage_n,
  input  logic        state_decode_n,
  input  logic        access_write_n,
  input  logic [11:0] access_address_n,
  input  logic [31:0] probes_n,
  input  logic [31:0] misses_n,
  input  logic [31:0] read_old,
  output logic [31:0] read_new
);

  logic        reset_n;
  logic        load;
  logic [11:0] address;
  logic        select_probes;
  logic        select_misses;

  // Reset as bvsp_reset gives it
  assign reset_n = test_mode ? rst_n : !reset_stage_n;

  // Load in the DECODE state of a read
  assign load    = reset_n && !state_decode_n && access_write_n;
  assign address = ~access_address_n;

  assign select_probes = load && (address == 12'h060);
  assign select_misses = load && (address == 12'h064);

  assign read_new = read_old | ({32{select_probes}} & ~probes_n) | ({32{select_misses}} & ~misses_n);

endmodule
