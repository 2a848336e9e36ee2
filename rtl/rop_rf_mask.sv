// Fragment-mask register file: 128x64 with one read and one byte-masked write port.
module rop_rf_mask (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        p7_write,
  input  logic [6:0]  p7_address,
  input  logic [7:0]  p7_byte_enable,
  input  logic [63:0] p7_data,
  input  logic        fill_write,
  input  logic [6:0]  fill_address,
  input  logic [63:0] fill_data,
  input  logic        read,
  input  logic [6:0]  read_address,
  input  logic [7:0]  read_byte_enable,   // bytes the reader uses, checked only
  output logic [63:0] read_data
);

  logic        write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [7:0]  write_bytes;
  logic [63:0] write_mask;
  logic        read_enable;
  logic [6:0]  read_address_port;
  logic        any_write;
  logic [6:0]  next_write_address;
  logic [7:0]  next_write_bytes;

  assign any_write = p7_write | fill_write;
  assign next_write_address = p7_write ? p7_address : fill_address;
  assign next_write_bytes = p7_write ? p7_byte_enable : 8'hFF;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_enable  <= 1'b0;
    end else if (write_enable | read_enable | any_write | read) begin
      write_enable <= any_write;
      read_enable  <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (any_write) begin
      write_address <= next_write_address;
      write_data    <= p7_write ? p7_data : fill_data;
      write_bytes   <= next_write_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (read) read_address_port <= read_address;
  end

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
    assign write_mask[8 * byte_index +: 8] = {8{write_bytes[byte_index]}};
  end

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address_port),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // ONE WRITER, AND NO READ OF A BYTE BEING WRITTEN
  // A read of the word being written is allowed, because the reader uses a
  // byte that the write leaves alone.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(p7_write && fill_write)) else $error("mask: P7 and the fill buffer write in one clock");
      assert (!(read && any_write && read_address == next_write_address && (read_byte_enable & next_write_bytes) != 8'd0))
        else $error("mask: a read meets a write of the same byte");
    end
  end

endmodule
