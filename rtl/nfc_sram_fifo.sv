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
  logic [WIDTH-1:0] read_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_data <= '0;
    end else if (accept) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      spare_data <= '0;
    end else if (!out_valid || pop) begin
      out_data <= spare_valid ? spare_data : read_data;
      spare_data <= read_data;
    end else if (read_data_valid) begin
      spare_data <= read_data;
    end
  end

endmodule
