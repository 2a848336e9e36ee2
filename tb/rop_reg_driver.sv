// Register port requester: one four-phase access at a time on reg_clk.
module rop_reg_driver (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        rp_req,
  output logic        rp_write,
  output logic [11:0] rp_addr,
  output logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic [31:0] rp_rdata
);

  localparam int TIMEOUT = 1000;  // reg_clk cycles
  localparam real DRIVE_DELAY = 1.0;  // ns after the reg_clk edge

  localparam int ACKED = 0;
  localparam int DROPPED = 1;
  localparam int TIMED_OUT = 2;

  int          last_outcome = ACKED;
  logic [31:0] last_rdata = '0;
  real         last_wait_ns = 0.0;  // from the request at the pin to the acknowledge seen
  bit          skew_inputs = 1'b0;  // each input arrives anywhere within the 4 ns input delay
  bit          fixed_delays = 1'b0; // each input arrives at its own delay below, after decoys
  real         request_delay = 1.0;
  real         write_delay = 1.0;
  real         address_delay = 1.0;
  real         data_delay = 1.0;

  initial begin
    rp_req = 1'b0;
    rp_write = 1'b0;
    rp_addr = '0;
    rp_wdata = '0;
  end

  function automatic real input_delay();
    return real'(rop_tb_pkg::random_range(100, 3900)) / 1000.0;
  endfunction

  // Inputs change a little after the edge, as from a register upstream. A register reset
  // drops the access, so the requester lowers its request as well. at_edge starts the
  // access in the current cycle, for a caller that has just seen a reg_clk edge.

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit at_edge);
    int waited;
    real request_time;
    real delay[4];
    last_outcome = TIMED_OUT;
    last_rdata = '0;
    waited = 0;
    if (!at_edge) @(posedge reg_clk);
    while (rp_ack && reg_rst_n && waited < TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end

    // Decoys a cycle ahead: the write bit inverted, the address of the neighbouring
    // entry and the data inverted, so that a sample taken too early shows
    if (fixed_delays) begin
      #(DRIVE_DELAY);
      rp_write = !write;
      rp_addr = address ^ 12'h008;
      rp_wdata = ~data;
      @(posedge reg_clk);
    end

    if (fixed_delays || skew_inputs) begin
      delay[0] = fixed_delays ? request_delay : input_delay();
      delay[1] = fixed_delays ? write_delay : input_delay();
      delay[2] = fixed_delays ? address_delay : input_delay();
      delay[3] = fixed_delays ? data_delay : input_delay();
      fork
        begin
          #(delay[0]);
          rp_req = 1'b1;
          request_time = $realtime;
        end
        begin
          #(delay[1]);
          rp_write = write;
        end
        begin
          #(delay[2]);
          rp_addr = address;
        end
        begin
          #(delay[3]);
          rp_wdata = data;
        end
      join
    end else begin
      #(DRIVE_DELAY);
      rp_req = 1'b1;
      rp_write = write;
      rp_addr = address;
      rp_wdata = data;
      request_time = $realtime;
    end
    waited = 0;

    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        last_outcome = DROPPED;
        break;
      end
      if (rp_ack) begin
        last_outcome = ACKED;
        last_rdata = rp_rdata;
        break;
      end
      if (waited >= TIMEOUT) break;
    end
    last_wait_ns = $realtime - request_time;
    #(DRIVE_DELAY);
    rp_req = 1'b0;
    if (skew_inputs) begin
      rp_write = rop_tb_pkg::random_percent(50);
      rp_addr = 12'(rop_tb_pkg::random_word());
      rp_wdata = rop_tb_pkg::random_word();
    end

    if (last_outcome == ACKED) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (rp_ack && reg_rst_n && waited < TIMEOUT);
      if (waited >= TIMEOUT) last_outcome = TIMED_OUT;
    end
  endtask

endmodule
