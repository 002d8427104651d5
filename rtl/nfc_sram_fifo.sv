// Single-clock FIFO control around a two-port 256-word SRAM
//
// Words enter through one register and are written to the SRAM on the next
// cycle. Reads run ahead of the consumer into a two-word output buffer, with
// no more in flight than it can take. The pointers and the word count follow
// the input register and each read one cycle late, so the handshakes only
// pick among values already formed from registers.
module nfc_sram_fifo #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             sram_write,
  output logic [7:0]       sram_write_addr,
  output logic [WIDTH-1:0] sram_write_data,
  output logic             sram_read,
  output logic [7:0]       sram_read_addr,
  input  logic [WIDTH-1:0] sram_read_data
);

  logic             accept;
  logic             pop;
  logic             issue;
  logic             available;
  logic             stage_valid;
  logic [WIDTH-1:0] stage_data;
  logic [7:0]       write_pointer;
  logic [7:0]       read_pointer;
  logic [7:0]       read_address;
  logic [8:0]       stored;
  logic [8:0]       occupancy;
  logic [1:0]       claimed;
  logic             read_pending;
  logic             read_data_valid;
  logic             sram_output_loaded;
  logic [WIDTH-1:0] read_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_load;
  logic             spare_load;
  logic             stage_clk;
  logic             read_clk;
  logic             out_clk;
  logic             spare_clk;

  assign accept = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Words in the SRAM between the pointers, and all words held
  assign occupancy = stored + {8'd0, stage_valid} - {8'd0, read_pending};
  assign available = read_pending ? (stored[8:1] != 8'd0) : (stored != 9'd0);

  // A read may start while fewer than two words are claimed by the output
  // buffer and the reads in flight.
  assign issue = available & (~claimed[1] | pop);

  // SRAM ports
  assign read_address = read_pending ? read_pointer + 8'd1 : read_pointer;
  assign sram_write = stage_valid;
  assign sram_write_addr = write_pointer;
  assign sram_write_data = stage_data;
  assign sram_read = issue;
  assign sram_read_addr = read_address;

  // Input register, write side and word count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      write_pointer <= 8'd0;
      stored <= 9'd0;
      in_ready <= 1'b0;
    end else if (clear) begin
      stage_valid <= 1'b0;
      write_pointer <= 8'd0;
      stored <= 9'd0;
      in_ready <= 1'b0;
    end else begin
      stage_valid <= accept;
      if (stage_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      stored <= occupancy;
      case ({accept, issue})
        2'b10: in_ready <= occupancy < 9'd255;
        2'b01: in_ready <= 1'b1;
        default: in_ready <= ~occupancy[8];
      endcase
    end
  end

  // Data registers stay out of the clear, which only drops their valid flags
  nfc_clock_gate u_clock_gate_stage (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data <= '0;
    end else begin
      stage_data <= in_data;
    end
  end

  // Read side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      claimed <= 2'd0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else if (clear) begin
      read_pointer <= 8'd0;
      claimed <= 2'd0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_pointer <= read_address;
      claimed <= claimed + {1'b0, issue} - {1'b0, pop};
      read_pending <= issue;
      read_data_valid <= read_pending;
    end
  end

  // The SRAM's output holds between reads, so read_data takes an edge only
  // after a read and on the first edge after reset. The flag ignores the
  // clear, because a read issued in a clearing cycle still changes the output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_output_loaded <= 1'b1;
    end else begin
      sram_output_loaded <= issue;
    end
  end

  nfc_clock_gate u_clock_gate_read (
    .clk(clk),
    .enable(sram_output_loaded),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_read_data;
    end
  end

  // Output buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (!out_valid || pop) begin
      out_valid <= spare_valid | read_data_valid;
      spare_valid <= spare_valid & read_data_valid;
    end else if (read_data_valid) begin
      spare_valid <= 1'b1;
    end
  end

  assign out_load = ~out_valid | pop;
  assign spare_load = out_load | read_data_valid;

  nfc_clock_gate u_clock_gate_out (
    .clk(clk),
    .enable(out_load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= spare_valid ? spare_data : read_data;
    end
  end

  nfc_clock_gate u_clock_gate_spare (
    .clk(clk),
    .enable(spare_load),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else begin
      spare_data <= read_data;
    end
  end

endmodule
