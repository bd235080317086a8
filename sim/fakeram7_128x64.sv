// Simulation model of fakeram7_128x64
module fakeram7_128x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];
  logic        stuck;
  int          stuck_bit;
  int          stuck_value;
  string       stuck_macro;
  string       stuck_instance;

  // Read the fault to inject, if any: +stuck_macro=fakeram7_128x64 +stuck_bit=N +stuck_value=V
  initial begin
    stuck = 1'b0;
    stuck_bit = 0;
    stuck_value = 0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      stuck = (stuck_macro == "fakeram7_128x64");
    end

    // Or one instance, named by its path under the top: +stuck_instance=u_a.u_b.u_macro
    if ($value$plusargs("stuck_instance=%s", stuck_instance)) begin
      stuck = ends_with_instance(plain_path($sformatf("%m")), stuck_instance);
    end
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    void'($value$plusargs("stuck_value=%d", stuck_value));
  end

  // Drop the escapes and blanks that a netlist's instance names bring into %m
  function automatic string plain_path(string path);
    string result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        result = {result, path.substr(index, index)};
      end
    end
    return result;
  endfunction

  function automatic bit ends_with_instance(string path, string wanted);
    int start = path.len() - wanted.len();
    return start > 0 && path[start - 1] == "." && path.substr(start, path.len() - 1) == wanted;
  endfunction

  // Write replaces the word; a read returns the word before any write in that cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (stuck) begin
        rd_out[stuck_bit] <= stuck_value[0];
      end
    end
  end

endmodule
