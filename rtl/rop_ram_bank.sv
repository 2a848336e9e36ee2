// One color-plane bank: the 256x128 single-port macro behind its port registers.
module rop_ram_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         p7_write,
  input  logic [7:0]   p7_address,
  input  logic [127:0] p7_data,
  input  logic         fill_write,
  input  logic [7:0]   fill_address,
  input  logic [127:0] fill_data,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic         port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [127:0] port_data;
  logic         any_write;

  assign any_write = p7_write | fill_write;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
    end else if (port_enable | any_write | read) begin
      port_enable <= any_write | read;
      port_write  <= any_write;
    end
  end

  always_ff @(posedge clk) begin
    if (any_write | read) port_address <= p7_write ? p7_address : (fill_write ? fill_address : read_address);
  end

  always_ff @(posedge clk) begin
    if (any_write) port_data <= p7_write ? p7_data : fill_data;
  end

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (port_enable),
    .we_in   (port_write),
    .addr_in (port_address),
    .wd_in   (port_data),
    .rd_out  (read_data)
  );

  // ONE OPERATION PER CLOCK
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(p7_write && fill_write)) else $error("bank: P7 and the fill buffer write in one clock");
      assert (!(read && any_write)) else $error("bank: a read meets a write");
    end
  end

endmodule
