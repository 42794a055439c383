// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 macro
// ============================================================================

// The kit's model ORs each write into the old word, so simulations use this one.
// A stuck-at cell is planted with plusargs, for example
//   +stuck_macro=u_luma_collar_3 +stuck_address=17 +stuck_bit=5 +stuck_value=1
// and lands in every instance whose hierarchical name contains the given text.

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // ==========================================================================
  // Stuck-at fault
  // ==========================================================================

  string       stuck_macro;
  string       instance_name;
  int          stuck_address;
  int          stuck_bit;
  int          stuck_value;
  logic        stuck_here;
  logic [7:0]  fault_address;
  logic [63:0] fault_mask;
  logic [63:0] fault_value;

  function automatic logic name_contains(input string text, input string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_here    = 1'b0;
    stuck_address = 0;
    stuck_bit     = 0;
    stuck_value   = 0;
    instance_name = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      stuck_here = name_contains(instance_name, stuck_macro);
    end
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
    fault_address = 8'(stuck_address);
    fault_mask    = stuck_here ? (64'd1 << stuck_bit[5:0]) : 64'd0;
    fault_value   = (stuck_value != 0) ? fault_mask : 64'd0;
    if (stuck_here) begin
      $display("fakeram_256x64: %s address %0d bit %0d stuck at %0d",
               instance_name, stuck_address, stuck_bit, stuck_value);
    end
  end

  function automatic logic [63:0] apply_fault(input logic [7:0] address, input logic [63:0] word);
    if (stuck_here && address == fault_address) begin
      return (word & ~fault_mask) | fault_value;
    end
    return word;
  endfunction

  // ==========================================================================
  // Port
  // ==========================================================================

  // An unknown address or write enable corrupts the whole array, as in the kit's
  // model, and a cycle without chip enable leaves the read data unknown.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(addr_in) || $isunknown(we_in)) begin
        for (int j = 0; j < 256; j++) begin
          memory[j] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= apply_fault(addr_in, wd_in);
        end
        rd_out <= apply_fault(addr_in, memory[addr_in]);
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
