// L2 model: answers fill requests from the tile store and takes evicted tiles into it.
module rop_l2_model
  import rop_ref_pkg::*;
(
  input  logic         clk,
  input  logic         l2f_link_up,
  input  logic         l2e_link_up,

  input  logic         l2f_req_valid,
  input  logic [25:0]  l2f_req_tile,
  input  logic [8:0]   l2f_req_id,
  output logic         l2f_req_credit,
  output logic         l2f_rsp_valid,
  output logic [8:0]   l2f_rsp_id,
  output logic [3:0]   l2f_rsp_beat,
  output logic [255:0] l2f_rsp_data,

  input  logic         l2e_valid,
  input  logic [25:0]  l2e_tile,
  input  logic [3:0]   l2e_beat,
  input  logic [255:0] l2e_data,
  output logic         l2e_credit
);

  // SETTINGS
  bit armed = 1'b0;                 // checks start once the power-up reset has acted
  int latency_min = 1;
  int latency_max = 40;
  int idle_percent = 0;             // chance that the channel sends nothing in a clock
  bit interleave = 1'b1;            // any ready response may send, not only the oldest
  int request_credit_delay_max = 8;
  int evict_credit_delay_min = 1;
  int evict_credit_delay_max = 20;
  bit hold_request_credits = 1'b0;
  bit hold_evict_credits = 1'b0;

  // COUNTS
  longint clocks = 0;
  longint requests = 0;
  longint fill_beats = 0;
  longint evict_beats = 0;
  longint stray_beats = 0;
  int     request_credits_owed = 0;  // requests whose credit has not been returned
  int     evict_credits_owed = 0;

  typedef struct packed {
    logic [8:0]  id;
    logic [25:0] tile;
    longint      due;
    logic [3:0]  beat;
  } response_t;

  response_t   responses[$];
  longint      request_credit_due[$];
  longint      evict_credit_due[$];
  logic [8:0]  stray_id[$];
  logic [3:0]  stray_beat[$];
  bit          fill_open[SLICES];
  int          evict_progress[logic [25:0]];

  initial begin
    l2f_req_credit = 1'b0;
    l2f_rsp_valid = 1'b0;
    l2f_rsp_id = '0;
    l2f_rsp_beat = '0;
    l2f_rsp_data = '0;
    l2e_credit = 1'b0;
  end

  function automatic int open_fills();
    return responses.size();
  endfunction

  // Beats for an id that has no open fill, which the block must drop and count.
  function automatic void send_stray(logic [8:0] id, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      stray_id.push_back(id);
      stray_beat.push_back(4'(beat % BEATS));
    end
  endfunction

  // FILL CHANNEL
  always @(posedge clk) begin
    clocks++;
    l2f_rsp_valid <= 1'b0;
    l2f_req_credit <= 1'b0;

    if (!l2f_link_up) begin
      if (armed && l2f_req_valid) rop_tb_pkg::error("fill request while l2f_link_up is low");
      responses.delete();
      request_credit_due.delete();
      request_credits_owed = 0;
      stray_id.delete();
      stray_beat.delete();
      foreach (fill_open[slice]) fill_open[slice] = 1'b0;
    end else begin
      // New request, then the credit that the block sampled at this edge
      if (l2f_req_valid) begin
        response_t response;
        int slice;
        slice = l2f_req_id[8:6];
        requests++;
        if (request_credits_owed >= FILL_CREDITS)
          rop_tb_pkg::error($sformatf("fill request beyond the %0d request credits", FILL_CREDITS));
        if (fill_open[slice])
          rop_tb_pkg::error($sformatf("second fill request from slice %0d while its fill is open", slice));
        if (tile_slice(l2f_req_tile) != slice || tile_index(l2f_req_tile) != l2f_req_id[5:0])
          rop_tb_pkg::error($sformatf("fill request id %03h does not match tile %07h", l2f_req_id, l2f_req_tile));
        fill_open[slice] = 1'b1;
        response.id = l2f_req_id;
        response.tile = l2f_req_tile;
        response.due = clocks + rop_tb_pkg::random_range(latency_min, latency_max) - 1;
        response.beat = '0;
        responses.push_back(response);
        request_credits_owed++;
        request_credit_due.push_back(clocks + rop_tb_pkg::random_range(0, request_credit_delay_max));
      end
      if (l2f_req_credit) request_credits_owed--;

      if (request_credit_due.size() > 0 && !hold_request_credits && request_credit_due[0] <= clocks) begin
        void'(request_credit_due.pop_front());
        l2f_req_credit <= 1'b1;
      end

      // One beat a clock from any response that is due
      if (!rop_tb_pkg::random_percent(idle_percent)) begin
        int chosen;
        int ready_count;
        chosen = -1;
        ready_count = 0;
        foreach (responses[position]) begin
          if (responses[position].due <= clocks) begin
            ready_count++;
            if (chosen < 0 || (interleave && rop_tb_pkg::random_word() % ready_count == 0)) chosen = position;
          end
        end
        if (chosen >= 0) begin
          l2f_rsp_valid <= 1'b1;
          l2f_rsp_id <= responses[chosen].id;
          l2f_rsp_beat <= responses[chosen].beat;
          l2f_rsp_data <= l2_beat(responses[chosen].tile, int'(responses[chosen].beat));
          fill_beats++;
          if (responses[chosen].beat == 4'(BEATS - 1)) begin
            fill_open[responses[chosen].id[8:6]] = 1'b0;
            responses.delete(chosen);
          end else begin
            responses[chosen].beat = responses[chosen].beat + 1;
          end
        end else if (stray_id.size() > 0) begin
          l2f_rsp_valid <= 1'b1;
          l2f_rsp_id <= stray_id.pop_front();
          l2f_rsp_beat <= stray_beat.pop_front();
          l2f_rsp_data <= {8{rop_tb_pkg::random_word()}};
          stray_beats++;
        end
      end
    end
  end

  // EVICT CHANNEL
  always @(posedge clk) begin
    string mismatch;
    l2e_credit <= 1'b0;

    if (!l2e_link_up) begin
      if (armed && l2e_valid) rop_tb_pkg::error("evict beat while l2e_link_up is low");
      evict_credit_due.delete();
      evict_credits_owed = 0;
      evict_progress.delete();
    end else begin
      if (l2e_valid) begin
        int expected_beat;
        evict_beats++;
        if (evict_credits_owed >= EVICT_CREDITS)
          rop_tb_pkg::error($sformatf("evict beat beyond the %0d beat credits", EVICT_CREDITS));
        expected_beat = evict_progress.exists(l2e_tile) ? evict_progress[l2e_tile] : 0;
        if (int'(l2e_beat) != expected_beat)
          rop_tb_pkg::error($sformatf("evict tile %07h sent beat %0d where beat %0d was due", l2e_tile, l2e_beat, expected_beat));
        if (l2e_beat < 4'(BEATS)) begin
          mismatch = ref_evict_beat(l2e_tile, int'(l2e_beat), l2e_data);
          if (mismatch != "") rop_tb_pkg::error(mismatch);
          l2_write_beat(l2e_tile, int'(l2e_beat), l2e_data);
        end
        if (int'(l2e_beat) >= BEATS - 1) evict_progress.delete(l2e_tile);
        else evict_progress[l2e_tile] = int'(l2e_beat) + 1;
        evict_credits_owed++;
        evict_credit_due.push_back(clocks + rop_tb_pkg::random_range(evict_credit_delay_min, evict_credit_delay_max) - 1);
      end
      if (l2e_credit) evict_credits_owed--;

      if (evict_credit_due.size() > 0 && !hold_evict_credits && evict_credit_due[0] <= clocks) begin
        void'(evict_credit_due.pop_front());
        l2e_credit <= 1'b1;
      end
    end
  end

endmodule
