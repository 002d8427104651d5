// Single-clock FIFO control around a two-port 256-word SRAM
//
// Words enter through one register and are written to the SRAM on the next
// cycle. Reads run ahead of the consumer into a two-word output buffer whose
// first word drives the outputs, and no more reads are in flight than that
// buffer can take. SRAM read data lands in a register with nothing in front.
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
  logic             stage_valid;
  logic [WIDTH-1:0] stage_data;
  logic [8:0]       write_pointer;
  logic [8:0]       read_pointer;
  logic [8:0]       count;
  logic [8:0]       count_next;
  logic [1:0]       claimed;
  logic             read_pending;
  logic             read_data_valid;
  logic [WIDTH-1:0] read_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  assign accept = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // A read may start while fewer than two words are claimed by the output
  // buffer and the reads in flight.
  assign issue = (write_pointer != read_pointer) & (~claimed[1] | pop);

  assign count_next = count + {8'd0, accept} - {8'd0, issue};

  // SRAM ports
  assign sram_write = stage_valid;
  assign sram_write_addr = write_pointer[7:0];
  assign sram_write_data = stage_data;
  assign sram_read = issue;
  assign sram_read_addr = read_pointer[7:0];

  // Input register and write side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      write_pointer <= 9'd0;
      count <= 9'd0;
      in_ready <= 1'b0;
    end else if (clear) begin
      stage_valid <= 1'b0;
      write_pointer <= 9'd0;
      count <= 9'd0;
      in_ready <= 1'b0;
    end else begin
      stage_valid <= accept;
      if (stage_valid) begin
        write_pointer <= write_pointer + 9'd1;
      end
      count <= count_next;
      in_ready <= ~count_next[8];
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
      read_pointer <= 9'd0;
      claimed <= 2'd0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else if (clear) begin
      read_pointer <= 9'd0;
      claimed <= 2'd0;
      read_pending <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 9'd1;
      end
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
