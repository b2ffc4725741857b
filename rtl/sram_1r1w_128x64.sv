// Two-port 128x64 SRAM model

// Read counts of every instance, for the testbench
package sram_1r1w_128x64_reads;
  int unsigned count [$];
endpackage

// Write counts of every instance, in the same order
package sram_1r1w_128x64_writes;
  int unsigned count [$];
endpackage

module sram_1r1w_128x64 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic [6:0]  addr0,
  input  logic [63:0] din0,
  input  logic [3:0]  wmask0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [6:0]  addr1,
  output logic [63:0] dout1
);

  logic [63:0] words [128];
  int instance_index;
  int write_index;

  // write the selected lanes
  always_ff @(posedge clk0) begin
    if (!csb0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0[lane]) begin
          words[addr0][16*lane +: 16] <= din0[16*lane +: 16];
        end
      end
    end
  end

  // read the old word
  always_ff @(posedge clk1) begin
    if (!csb1) begin
      dout1 <= words[addr1];
    end
  end

  // count the reads and writes
  // An unknown select counts as an access, so that it shows in the testbench's comparison.
  initial begin
    instance_index = sram_1r1w_128x64_reads::count.size();
    sram_1r1w_128x64_reads::count.push_back(0);
    write_index = sram_1r1w_128x64_writes::count.size();
    sram_1r1w_128x64_writes::count.push_back(0);
  end

  always @(posedge clk1) begin
    if (csb1 !== 1'b1) begin
      sram_1r1w_128x64_reads::count[instance_index]++;
    end
  end

  always @(posedge clk0) begin
    if (csb0 !== 1'b1) begin
      sram_1r1w_128x64_writes::count[write_index]++;
    end
  end

endmodule
