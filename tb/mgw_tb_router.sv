`timescale 1ns/1ps

module mgw_tb_router (
  input  logic         clk,
  input  logic         rst_n,
  output logic [287:0] noc_in_flit,
  output logic         noc_in_valid,
  input  logic         noc_in_credit,
  input  logic [287:0] noc_out_flit,
  input  logic         noc_out_valid,
  output logic         noc_out_credit
);
  import mgw_ref::*;

  localparam real DRIVE_DELAY = 0.02;

  localparam int INBOUND_CREDITS = 6;
  localparam int OUTBOUND_CREDITS = 8;
  localparam int RESET_GRACE = 4;

  // inputs of the gateway change a little after the edge that sampled them
  logic [287:0] drive_noc_in_flit;
  logic drive_noc_in_valid;
  logic drive_noc_out_credit;
  assign #(DRIVE_DELAY) noc_in_flit = drive_noc_in_flit;
  assign #(DRIVE_DELAY) noc_in_valid = drive_noc_in_valid;
  assign #(DRIVE_DELAY) noc_out_credit = drive_noc_out_credit;

  prng random;
  int reset_edges;

  // inbound: one queue per source node, interleaved at random, in order per source
  logic [287:0] source_queue [256][$];
  bit paused [256];
  int credits;
  int initial_credits;
  int idle_percent;
  bit stopped;
  longint cycle;
  longint sent;
  longint returned;
  longint sent_cycle [$];
  int credit_bound;
  longint credit_wait_worst;
  real first_credit_time;
  real last_send_time;
  real first_send_time;
  longint window_sent;
  bit trace;

  // outbound: the gateway's credits as the router sees them
  int gateway_credits;
  int credit_driven;
  longint credit_due [$];
  int credit_delay_low;
  int credit_delay_high;
  bit hold_credits;
  longint delivered;

  initial begin
    random = new(64'd1);
    reset_edges = 0;
    for (int i = 0; i < 256; i++)
      paused[i] = 1'b0;
    credits = 0;
    initial_credits = 0;
    idle_percent = 0;
    stopped = 1'b0;
    cycle = 0;
    sent = 0;
    returned = 0;
    credit_bound = 4000;
    credit_wait_worst = 0;
    first_credit_time = 0.0;
    last_send_time = 0.0;
    first_send_time = 0.0;
    window_sent = 0;
    trace = 1'b0;
    gateway_credits = OUTBOUND_CREDITS;
    credit_driven = 0;
    credit_delay_low = 1;
    credit_delay_high = 3;
    hold_credits = 1'b0;
    delivered = 0;
    drive_noc_in_flit = '0;
    drive_noc_in_valid = 1'b0;
    drive_noc_out_credit = 1'b0;
  end

  function automatic void seed(longint value);
    random = new(value * 64'd7919 + 64'd17);
  endfunction

  function automatic void push(logic [7:0] source, logic [287:0] flit);
    source_queue[source].push_back(flit);
  endfunction

  function automatic int queued();
    int total;
    total = 0;
    for (int i = 0; i < 256; i++)
      total += source_queue[i].size();
    return total;
  endfunction

  function automatic int queued_from(logic [7:0] source);
    return source_queue[source].size();
  endfunction

  function automatic longint in_flight();
    return sent - returned;
  endfunction

  // a noc reset clears the router but not the flits still in the mesh behind paused sources
  function automatic void drop_unpaused();
    for (int i = 0; i < 256; i++)
      if (!paused[i])
        source_queue[i].delete();
  endfunction

  function automatic int pick_source();
    int candidates [$];
    for (int i = 0; i < 256; i++)
      if (!paused[i] && source_queue[i].size() != 0)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    return candidates[random.below(candidates.size())];
  endfunction

  always @(posedge clk) begin
    int source;
    cycle <= cycle + 1;
    if (!rst_n) begin
      // the pin is synchronized first, so the ports go quiet a few edges after it falls
      reset_edges++;
      if (reset_edges > RESET_GRACE && noc_in_credit)
        fail("noc_in_credit asserted while noc_rst_n is low");
      if (reset_edges > RESET_GRACE && noc_out_valid)
        fail("noc_out_valid asserted while noc_rst_n is low");
      credits = 0;
      initial_credits = 0;
      sent = 0;
      returned = 0;
      sent_cycle.delete();
      gateway_credits = OUTBOUND_CREDITS;
      credit_driven = 0;
      credit_due.delete();
      drive_noc_in_valid <= 1'b0;
      drive_noc_out_credit <= 1'b0;
    end else begin
      reset_edges = 0;

      // credits returned by the gateway
      if (noc_in_credit) begin
        if (initial_credits < INBOUND_CREDITS) begin
          initial_credits++;
          if (initial_credits == 1)
            first_credit_time = $realtime;
        end else if (sent_cycle.size() == 0) begin
          fail("noc_in_credit pulse with no flit outstanding");
        end else begin
          if (cycle - sent_cycle[0] > credit_wait_worst)
            credit_wait_worst = cycle - sent_cycle[0];
          void'(sent_cycle.pop_front());
          returned++;
        end
        credits++;
        if (credits > INBOUND_CREDITS)
          fail($sformatf("router holds %0d inbound credits, more than the %0d input FIFO entries", credits,
                         INBOUND_CREDITS));
      end
      if (sent_cycle.size() != 0 && cycle - sent_cycle[0] > credit_bound) begin
        fail($sformatf("inbound flit sent at cycle %0d not consumed within %0d cycles", sent_cycle[0], credit_bound));
        sent_cycle[0] = cycle;
      end

      // inbound flit
      source = -1;
      if (credits > 0 && !stopped && !random.chance(idle_percent))
        source = pick_source();
      if (source >= 0) begin
        drive_noc_in_flit <= source_queue[source][0];
        if (trace)
          $display("%0.3f in  %s", $realtime, describe_flit(source_queue[source][0]));
        source_queue[source].delete(0);
        drive_noc_in_valid <= 1'b1;
        credits--;
        sent++;
        window_sent++;
        sent_cycle.push_back(cycle);
        if (first_send_time == 0.0)
          first_send_time = $realtime;
        last_send_time = $realtime;
      end else begin
        drive_noc_in_valid <= 1'b0;
      end

      // outbound flit and its credit
      if (noc_out_valid) begin
        if (gateway_credits == 0)
          fail($sformatf("gateway sent a flit without an outbound credit: %s", describe_flit(noc_out_flit)));
        else
          gateway_credits--;
        delivered++;
        credit_due.push_back(cycle + random.range(credit_delay_low, credit_delay_high));
      end

      // a pulse counts from the edge at which the gateway samples it
      gateway_credits += credit_driven;
      credit_driven = 0;
      if (!hold_credits && credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        drive_noc_out_credit <= 1'b1;
        credit_driven = 1;
      end else begin
        drive_noc_out_credit <= 1'b0;
      end
    end
  end

endmodule
