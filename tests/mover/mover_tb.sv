`timescale 1ns/1ps

module mover_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic mem_up = 1'b1;
  always #0.444 clk = !clk;

  logic [7:0]   node_id = 8'h21;
  logic [71:0]  apertures;

  logic         mv_in_valid = 1'b0;
  logic         mv_in_ready;
  logic [287:0] mv_in_flit = '0;
  logic         mv_drop;
  logic         mv_out_valid;
  logic         mv_out_ready = 1'b1;
  logic [287:0] mv_out_flit;
  logic         mv_ar_valid;
  logic         mv_ar_ready = 1'b1;
  logic [39:0]  mv_ar_addr;
  logic [3:0]   mv_ar_len;
  logic         rb_mv_valid = 1'b0;
  logic         rb_mv_ready;
  logic [255:0] rb_mv_data = '0;
  logic         rb_mv_err = 1'b0;
  logic [1:0]   rb_mv_resp = 2'b00;
  logic         mv_wr_valid;
  logic         mv_wr_staging;
  logic         mv_wr_ready = 1'b1;
  logic [39:0]  mv_wr_addr;
  logic [255:0] mv_wr_data;
  logic [31:0]  mv_wr_strb;
  logic         mv_wr_last;
  logic         wr_mv_done = 1'b0;
  logic [2:0]   wr_mv_status = 3'd0;
  logic         mv_st_valid;
  logic         mv_st_ready = 1'b1;
  logic [7:0]   mv_st_index;
  logic         st_mv_valid = 1'b0;
  logic         st_mv_ready;
  logic [255:0] st_mv_data = '0;
  logic         mv_busy;
  logic [4:0]   mv_queue_count;
  logic         mv_queue_full;
  // revision 4: the waiting part 0 seen by the hub, and the hub's discard of it
  logic         mv_waiting;
  logic [7:0]   mv_waiting_source;
  logic         mv_discard = 1'b0;

  mgw_mover dut (.*, .clk(clk), .rst(rst), .mem_up(mem_up), .cfg_node_id(node_id), .cfg_apertures(apertures));

  // aperture 2 maps to AXI upper byte 0x12, aperture 4 to 0x80 (bit 39 set, bits 35:32 zero)
  initial begin
    apertures = '0;
    apertures[9*2 +: 9] = {1'b1, 8'h12};
    apertures[9*4 +: 9] = {1'b1, 8'h80};
  end

  int errors = 0;
  int cycle = 0;
  int stall_percent = 0;
  int staging_stall_percent = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // memory contents: a mix of BF16 values with every class of element
  function automatic logic [15:0] element(input logic [34:0] granule, input int k);
    logic [31:0] h;
    logic [7:0]  e;
    h = granule[31:0] * 32'h9E3779B1 ^ (k * 32'h85EBCA6B) ^ {29'd0, granule[34:32]};
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    case (h[27:24])
      4'd0: e = 8'd0;
      4'd1: e = 8'd255;
      4'd2: e = 8'd1 + 8'(h[18:16]);
      default: e = 8'd100 + 8'(h[20:16]);
    endcase
    return {h[31], e, h[6:0]};
  endfunction

  // granules that hold one typed BF16 value in all 16 elements
  logic [15:0] typed_fill [logic [34:0]];

  function automatic logic [255:0] memory_granule(input logic [34:0] granule);
    logic [255:0] data;
    if (typed_fill.exists(granule)) return {16{typed_fill[granule]}};
    for (int k = 0; k < 16; k++) begin
      data[16*k +: 16] = element(granule, k);
    end
    return data;
  endfunction

  logic [255:0] staging [256];
  logic [255:0] written [logic [39:0]];
  bit           written_staging [logic [39:0]];
  logic [31:0]  written_strb [logic [39:0]];
  logic [1:0]   read_error [logic [34:0]];

  // read return model: in-order beats after a latency
  typedef struct {
    logic [34:0] granule;
    int          due;
  } beat_t;
  beat_t beats [$];

  always @(posedge clk) begin
    if (mv_ar_valid && mv_ar_ready) begin
      for (int b = 0; b <= mv_ar_len; b++) begin
        beats.push_back('{granule: mv_ar_addr[39:5] + 35'(b), due: cycle + 12});
      end
      if (mv_ar_addr[11:5] + mv_ar_len > 127) fail("AR crosses 4 KB");
    end
    if (rb_mv_valid && rb_mv_ready) begin
      void'(beats.pop_front());
      rb_mv_valid <= 1'b0;
    end
    if (!rb_mv_valid || rb_mv_ready) begin
      if (beats.size() > 0 && beats[0].due <= cycle && $urandom_range(99) >= stall_percent) begin
        rb_mv_valid <= 1'b1;
        rb_mv_data <= memory_granule(beats[0].granule);
        rb_mv_err <= read_error.exists(beats[0].granule);
        rb_mv_resp <= read_error.exists(beats[0].granule) ? read_error[beats[0].granule] : 2'b00;
      end
    end
    if (!mem_up || rst) begin
      beats.delete();
      rb_mv_valid <= 1'b0;
    end
  end

  // staging model: in-order answers two cycles after the request
  logic [7:0] stage_queue [$];
  int         stage_due [$];
  always @(posedge clk) begin
    mv_st_ready <= ($urandom_range(99) >= staging_stall_percent);
    if (mv_st_valid && mv_st_ready) begin
      stage_queue.push_back(mv_st_index);
      stage_due.push_back(cycle + 2);
    end
    if (st_mv_valid && st_mv_ready) begin
      st_mv_valid <= 1'b0;
      void'(stage_queue.pop_front());
      void'(stage_due.pop_front());
    end
    if (!st_mv_valid || st_mv_ready) begin
      if (stage_queue.size() > 0 && stage_due[0] <= cycle) begin
        st_mv_valid <= 1'b1;
        st_mv_data <= staging[stage_queue[0]];
      end
    end
  end

  // write model: record rules, byte strobes, completion after a delay
  int          record_size = 0;
  logic [39:0] record_first;
  bit          record_staging;
  int          done_due [$];
  logic [2:0]  done_status [$];
  logic [2:0]  write_status = 3'd0;
  int          records_closed = 0;
  int          first_write = -1;
  int          last_write = 0;

  always @(posedge clk) begin
    mv_wr_ready <= ($urandom_range(99) >= stall_percent);
    wr_mv_done <= 1'b0;
    if (mv_wr_valid && mv_wr_ready) begin
      if (first_write < 0) first_write = cycle;
      last_write = cycle;
      if (record_size == 0) begin
        record_first = mv_wr_addr;
        record_staging = mv_wr_staging;
      end else if (mv_wr_staging != record_staging) begin
        fail("record mixes staging and memory");
      end else if (mv_wr_addr != record_first + 40'(32 * record_size)) begin
        fail($sformatf("record not consecutive at %h", mv_wr_addr));
      end
      if (mv_wr_addr[39:7] != record_first[39:7]) fail("record leaves its 128-byte block");
      record_size++;
      if (record_size > 4) fail("record longer than four granules");
      if (mv_wr_staging && (mv_wr_addr[38:13] != 26'd0 || !mv_wr_addr[39])) fail($sformatf("staging write address %h", mv_wr_addr));
      if (!written.exists(mv_wr_addr)) begin
        written[mv_wr_addr] = '0;
        written_strb[mv_wr_addr] = '0;
      end
      written_staging[mv_wr_addr] = mv_wr_staging;
      for (int b = 0; b < 32; b++) begin
        if (mv_wr_strb[b]) begin
          written[mv_wr_addr][8*b +: 8] = mv_wr_data[8*b +: 8];
          written_strb[mv_wr_addr][b] = 1'b1;
        end
      end
      if (mv_wr_last) begin
        record_size = 0;
        records_closed++;
        done_due.push_back(cycle + 6 + $urandom_range(4));
        done_status.push_back((mem_up || record_staging) ? write_status : 3'd4);
      end
    end
    if (rst) begin
      done_due.delete();
      done_status.delete();
      record_size = 0;
    end
    if (done_due.size() > 0 && done_due[0] <= cycle) begin
      void'(done_due.pop_front());
      wr_mv_done <= 1'b1;
      wr_mv_status <= done_status.pop_front();
    end
  end

  // outbound flits
  typedef struct {
    logic [3:0]  kind;
    logic [7:0]  destination;
    logic [11:0] field;
    logic [255:0] payload;
  } flit_t;
  flit_t outbound [$];

  always @(posedge clk) begin
    if (mv_out_valid && mv_out_ready) begin
      if (mv_out_flit[275:268] != node_id) fail("outbound source node");
      outbound.push_back('{kind: mv_out_flit[287:284], destination: mv_out_flit[283:276],
                           field: mv_out_flit[267:256], payload: mv_out_flit[255:0]});
    end
  end

  int drops = 0;
  always @(posedge clk) if (mv_drop) drops++;

  // revision 2 saturates infinity to 0x7E, revision 1 gives 0x7F
  int revision = 1;
  initial void'($value$plusargs("revision=%d", revision));

  // revision 3 marks the scale byte of a failed pair with the E8M0 NaN
  function automatic logic [7:0] error_scale();
    return (revision >= 3) ? 8'hFF : 8'h00;
  endfunction

  // quantizer written from the definition: nearest E4M3 code by search, ties to even
  function automatic real e4m3_value(input int code);
    int e;
    int m;
    e = code >> 3;
    m = code & 7;
    if (e == 0) return (real'(m) / 8.0) * (2.0 ** -6);
    return (1.0 + real'(m) / 8.0) * (2.0 ** (e - 7));
  endfunction

  function automatic logic [7:0] quantize(input logic [15:0] value, input int scale);
    int   e;
    real  magnitude;
    real  best_distance;
    int   best;
    e = value[14:7];
    if (e == 255) return {value[15], (revision >= 2 && value[6:0] == 7'd0) ? 7'h7E : 7'h7F};
    if (e == 0) return {value[15], 7'h00};
    magnitude = (1.0 + real'(value[6:0]) / 128.0) * (2.0 ** (e - scale));
    best = 0;
    best_distance = magnitude;
    for (int c = 1; c < 127; c++) begin
      real d;
      d = (magnitude > e4m3_value(c)) ? magnitude - e4m3_value(c) : e4m3_value(c) - magnitude;
      if (d < best_distance || (d == best_distance && (c % 2) == 0)) begin
        best_distance = d;
        best = c;
      end
    end
    return {value[15], 7'(best)};
  endfunction

  function automatic void transform_pair(input logic [255:0] first, input logic [255:0] second,
                                         output logic [255:0] result, output logic [7:0] scale);
    int top;
    logic [15:0] value;
    top = 0;
    for (int k = 0; k < 32; k++) begin
      value = (k < 16) ? first[16*k +: 16] : second[16*(k-16) +: 16];
      if (value[14:7] != 8'd255 && int'(value[14:7]) > top) top = value[14:7];
    end
    scale = (top >= 8) ? 8'(top - 8) : 8'd0;
    for (int k = 0; k < 32; k++) begin
      value = (k < 16) ? first[16*k +: 16] : second[16*(k-16) +: 16];
      result[8*k +: 8] = quantize(value, int'(scale));
    end
  endfunction

  // descriptor
  typedef struct {
    logic [3:0]  id;
    logic [39:0] source;
    logic [39:0] destination;
    logic [39:0] scale;
    int          run;
    int          count [3];
    int          mode;
    logic [7:0]  done_node;
    logic [7:0]  node;
    logic        to_node;
    int          source_stride [3];
    int          destination_stride [3];
  } descriptor_t;

  // inputs change on the falling edge, so the rising edge never races the bench
  task automatic send_flit(input logic [287:0] value);
    bit ready;
    @(negedge clk);
    mv_in_flit = value;
    mv_in_valid = 1'b1;
    forever begin
      ready = mv_in_ready;
      @(posedge clk);
      if (ready) break;
      @(negedge clk);
    end
    @(negedge clk);
    mv_in_valid = 1'b0;
  endtask

  function automatic logic [287:0] part(input descriptor_t d, input bit second, input logic [7:0] source_node);
    logic [255:0] payload;
    payload = '0;
    if (!second) begin
      payload[39:0] = d.source;
      payload[79:40] = d.destination;
      payload[95:80] = 16'(d.run);
      payload[111:96] = 16'(d.count[0]);
      payload[127:112] = 16'(d.count[1]);
      payload[143:128] = 16'(d.count[2]);
      payload[147:144] = 4'(d.mode);
      payload[155:148] = d.done_node;
      payload[163:156] = d.node;
      payload[164] = d.to_node;
      payload[204:165] = d.scale;
    end else begin
      for (int i = 0; i < 3; i++) begin
        payload[32*i +: 32] = 32'(d.source_stride[i]);
        payload[96+32*i +: 32] = 32'(d.destination_stride[i]);
      end
    end
    return {4'h7, node_id, source_node, second, 7'd0, d.id, payload};
  endfunction

  task automatic send_descriptor(input descriptor_t d);
    send_flit(part(d, 1'b0, 8'h05));
    send_flit(part(d, 1'b1, 8'h05));
  endtask

  // expected contents of one descriptor; apertures apply to the base, the walk adds to the result
  function automatic bit in_staging(input logic [39:0] address);
    return address[39] && address[35:32] == 4'd0;
  endfunction

  function automatic logic [39:0] axi_of(input logic [39:0] address);
    if (in_staging(address)) return address;
    if (address[39] && address[35:32] == 4'd2) return {8'h12, address[31:5], 5'd0};
    if (address[39] && address[35:32] == 4'd4) return {8'h80, address[31:5], 5'd0};
    return {address[39:5], 5'd0};
  endfunction

  function automatic logic [39:0] target(input logic [39:0] address, input bit staging_target);
    if (staging_target) return {1'b1, 26'd0, address[12:5], 5'd0};
    return address;
  endfunction

  function automatic logic [255:0] source_granule(input logic [39:0] address, input bit staging_source);
    if (staging_source) return staging[address[12:5]];
    return memory_granule(address[39:5]);
  endfunction

  logic [255:0] expected [logic [39:0]];
  bit           expected_staging [logic [39:0]];
  logic [31:0]  expected_strb [logic [39:0]];

  task automatic expect_descriptor(input descriptor_t d);
    logic [39:0] from [$];
    logic [39:0] to [$];
    logic [39:0] source_base;
    logic [39:0] destination_base;
    logic [39:0] scale_base;
    bit source_staging;
    bit destination_staging;
    bit scale_staging;
    logic [255:0] data;
    logic [7:0] scale;
    logic [255:0] scale_granule;
    int outputs;
    expected.delete();
    expected_staging.delete();
    expected_strb.delete();
    source_staging = in_staging(d.source);
    destination_staging = !d.to_node && in_staging(d.destination);
    scale_staging = !d.to_node && in_staging(d.scale);
    source_base = axi_of(d.source);
    destination_base = d.to_node ? d.destination : axi_of(d.destination);
    scale_base = d.to_node ? d.scale : axi_of(d.scale);
    for (int i3 = 0; i3 < (d.count[2] == 0 ? 1 : d.count[2]); i3++)
      for (int i2 = 0; i2 < (d.count[1] == 0 ? 1 : d.count[1]); i2++)
        for (int i1 = 0; i1 < (d.count[0] == 0 ? 1 : d.count[0]); i1++)
          for (int i0 = 0; i0 < d.run; i0++) begin
            from.push_back(source_base + 40'(32 * (i0 + i1 * d.source_stride[0] + i2 * d.source_stride[1] + i3 * d.source_stride[2])));
            to.push_back(destination_base + 40'(32 * (i0 + i1 * d.destination_stride[0] + i2 * d.destination_stride[1] + i3 * d.destination_stride[2])));
          end
    if (d.mode == 0) begin
      for (int g = 0; g < from.size(); g++) begin
        expected[target(to[g], destination_staging)] = source_granule(from[g], source_staging);
        expected_staging[target(to[g], destination_staging)] = destination_staging;
        expected_strb[target(to[g], destination_staging)] = '1;
      end
    end else begin
      outputs = from.size() / 2;
      scale_granule = '0;
      for (int j = 0; j < outputs; j++) begin
        transform_pair(source_granule(from[2*j], source_staging), source_granule(from[2*j+1], source_staging), data, scale);
        expected[target(destination_base + 40'(32 * j), destination_staging)] = data;
        expected_staging[target(destination_base + 40'(32 * j), destination_staging)] = destination_staging;
        expected_strb[target(destination_base + 40'(32 * j), destination_staging)] = '1;
        scale_granule[8*(j % 32) +: 8] = scale;
        if (j % 32 == 31 || j == outputs - 1) begin
          expected[target(scale_base + 40'(j / 32 * 32), scale_staging)] = scale_granule;
          expected_staging[target(scale_base + 40'(j / 32 * 32), scale_staging)] = scale_staging;
          expected_strb[target(scale_base + 40'(j / 32 * 32), scale_staging)] = {32{1'b1}} >> (31 - j % 32);
          scale_granule = '0;
        end
      end
    end
  endtask

  // rebuild node data from MV_RUN and MV_DATA
  logic [255:0] node_data [logic [39:0]];
  task automatic collect_node(input logic [3:0] id);
    logic [39:0] run_address;
    int run_length;
    int index;
    run_length = 0;
    index = 0;
    node_data.delete();
    foreach (outbound[i]) begin
      if (outbound[i].kind == 4'h8) begin
        if (index != run_length) fail("MV_RUN before the previous run ended");
        run_address = outbound[i].payload[39:0];
        run_length = int'(outbound[i].payload[47:40]) + 1;
        index = 0;
      end else if (outbound[i].kind == 4'h9) begin
        if (outbound[i].field != {id, 8'(index)}) fail($sformatf("MV_DATA field %h, index %0d expected", outbound[i].field, index));
        if (index >= run_length) fail("MV_DATA beyond its run");
        node_data[run_address + 40'(32 * index)] = outbound[i].payload;
        index++;
      end
    end
    if (index != run_length) fail("last run not complete");
  endtask

  task automatic wait_done(input logic [3:0] id, input logic [2:0] status);
    int limit;
    limit = cycle + 20000;
    while (cycle < limit) begin
      foreach (outbound[i]) begin
        if (outbound[i].kind == 4'hA && outbound[i].field[11:8] == id) begin
          if (outbound[i].payload[2:0] != status) fail($sformatf("MV_DONE %0d status %0d, expected %0d", id, outbound[i].payload[2:0], status));
          if (outbound[i].destination != 8'h44) fail("MV_DONE destination");
          return;
        end
      end
      @(posedge clk);
    end
    fail($sformatf("no MV_DONE for descriptor %0d", id));
  endtask

  task automatic check_memory(input string name);
    int compared;
    compared = 0;
    foreach (expected[a]) begin
      compared++;
      if (!written.exists(a)) begin
        fail($sformatf("%s: granule %h not written", name, a));
      end else if (written[a] != expected[a]) begin
        fail($sformatf("%s: granule %h is %h, expected %h", name, a, written[a], expected[a]));
      end else if (written_staging[a] != expected_staging[a]) begin
        fail($sformatf("%s: granule %h written with mv_wr_staging %0d", name, a, written_staging[a]));
      end else if (written_strb[a] != expected_strb[a]) begin
        fail($sformatf("%s: granule %h written with strobes %h, expected %h", name, a, written_strb[a], expected_strb[a]));
      end
    end
    if (written.size() != expected.size()) fail($sformatf("%s: %0d granules written, %0d expected", name, written.size(), expected.size()));
    $display("%s: %0d granules compared", name, compared);
  endtask

  task automatic check_node(input string name, input logic [3:0] id);
    collect_node(id);
    foreach (expected[a]) begin
      if (!node_data.exists(a)) fail($sformatf("%s: node granule %h not sent", name, a));
      else if (node_data[a] != expected[a]) fail($sformatf("%s: node granule %h is %h, expected %h", name, a, node_data[a], expected[a]));
    end
    if (node_data.size() != expected.size()) fail($sformatf("%s: %0d node granules, %0d expected", name, node_data.size(), expected.size()));
    $display("%s: %0d node granules compared", name, expected.size());
  endtask

  task automatic run_case(input string name, input descriptor_t d, input logic [2:0] status);
    int start;
    written.delete();
    written_strb.delete();
    written_staging.delete();
    outbound.delete();
    expect_descriptor(d);
    start = cycle;
    send_descriptor(d);
    wait_done(d.id, status);
    $display("%s: done after %0d cycles", name, cycle - start);
    if (status == 3'd0) begin
      if (d.to_node) check_node(name, d.id);
      else check_memory(name);
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic descriptor_t plain(input logic [3:0] id, input logic [39:0] source, input logic [39:0] destination, input int run);
    descriptor_t d;
    d.id = id;
    d.source = source;
    d.destination = destination;
    d.scale = '0;
    d.run = run;
    d.count = '{1, 1, 1};
    d.mode = 0;
    d.done_node = 8'h44;
    d.node = 8'h33;
    d.to_node = 1'b0;
    d.source_stride = '{0, 0, 0};
    d.destination_stride = '{0, 0, 0};
    return d;
  endfunction

  // pairs of typed granules, one value each: 1.0 1.0, 2.0 1.0, 4.0 1.0, -2.0 2.0
  // scale bytes X - 8 and codes of v / 2^(S-127), worked out by hand
  logic [39:0]  pair_source = 40'h00_000C_0000;
  logic [255:0] pair_granule [4];
  logic [7:0]   pair_scale [4];

  initial begin
    typed_fill[35'h6000] = 16'h3F80;
    typed_fill[35'h6001] = 16'h3F80;
    typed_fill[35'h6002] = 16'h4000;
    typed_fill[35'h6003] = 16'h3F80;
    typed_fill[35'h6004] = 16'h4080;
    typed_fill[35'h6005] = 16'h3F80;
    typed_fill[35'h6006] = 16'hC000;
    typed_fill[35'h6007] = 16'h4000;
    pair_granule[0] = {32{8'h78}};
    pair_granule[1] = {{16{8'h70}}, {16{8'h78}}};
    pair_granule[2] = {{16{8'h68}}, {16{8'h78}}};
    pair_granule[3] = {{16{8'h78}}, {16{8'hF8}}};
    pair_scale = '{8'h77, 8'h78, 8'h79, 8'h78};
  end

  // a transform of the four pairs whose reads fail where read_error says
  task automatic run_error_pairs(input string name, input descriptor_t d, input logic [3:0] failed, input logic [2:0] status);
    int start;
    int error_flits;
    logic [39:0] address;
    logic [255:0] scale_granule;
    logic [7:0] scale;
    written.delete();
    written_strb.delete();
    written_staging.delete();
    outbound.delete();
    start = cycle;
    send_descriptor(d);
    wait_done(d.id, status);
    $display("%s: done after %0d cycles", name, cycle - start);
    repeat (8) @(posedge clk);

    // one completion, the only flit that the error counter sees
    error_flits = 0;
    foreach (outbound[i]) begin
      if (outbound[i].kind == 4'hA && outbound[i].payload[2:0] != 3'd0) error_flits++;
    end
    if (error_flits != 1) fail($sformatf("%s: %0d flits with an error status, expected 1", name, error_flits));

    // output granules
    if (d.to_node) begin
      collect_node(d.id);
      if (node_data.size() != 5) fail($sformatf("%s: %0d node granules, expected 5", name, node_data.size()));
    end else begin
      if (outbound.size() != 1) fail($sformatf("%s: %0d outbound flits, expected the MV_DONE alone", name, outbound.size()));
      if (written.size() != 5) fail($sformatf("%s: %0d granules written, expected 5", name, written.size()));
    end
    for (int j = 0; j < 4; j++) begin
      address = d.destination + 40'(32 * j);
      if (d.to_node) begin
        if (!node_data.exists(address)) fail($sformatf("%s: output granule %0d not sent", name, j));
        else if (failed[j] && node_data[address] != '0) fail($sformatf("%s: output granule %0d of the failed pair sent as %h, expected zeros", name, j, node_data[address]));
        else if (!failed[j] && node_data[address] != pair_granule[j]) fail($sformatf("%s: output granule %0d is %h, expected %h", name, j, node_data[address], pair_granule[j]));
      end else begin
        if (!written.exists(address)) fail($sformatf("%s: output granule %0d not written", name, j));
        else if (written_staging[address] != in_staging(d.destination)) fail($sformatf("%s: output granule %0d written to the wrong store", name, j));
        else if (failed[j] && written_strb[address] != 32'd0) fail($sformatf("%s: output granule %0d of the failed pair written with strobes %h", name, j, written_strb[address]));
        else if (!failed[j] && written_strb[address] != '1) fail($sformatf("%s: output granule %0d written with strobes %h", name, j, written_strb[address]));
        else if (!failed[j] && written[address] != pair_granule[j]) fail($sformatf("%s: output granule %0d is %h, expected %h", name, j, written[address], pair_granule[j]));
      end
    end

    // scale granule: four bytes, the rest zero to a node and strobed off in memory
    scale_granule = '0;
    if (d.to_node) begin
      if (!node_data.exists(d.scale)) fail($sformatf("%s: scale granule not sent", name));
      else scale_granule = node_data[d.scale];
      if (scale_granule[255:32] != '0) fail($sformatf("%s: scale granule above byte 3 is %h", name, scale_granule[255:32]));
    end else begin
      if (!written.exists(d.scale)) fail($sformatf("%s: scale granule not written", name));
      else scale_granule = written[d.scale];
      if (written_strb.exists(d.scale) && written_strb[d.scale] != 32'h0000_000F) fail($sformatf("%s: scale granule written with strobes %h, expected 0000000f", name, written_strb[d.scale]));
    end
    for (int j = 0; j < 4; j++) begin
      scale = scale_granule[8*j +: 8];
      if (failed[j] && scale != error_scale()) fail($sformatf("%s: scale byte %0d of the failed pair is %h, expected %h", name, j, scale, error_scale()));
      else if (!failed[j] && scale != pair_scale[j]) fail($sformatf("%s: scale byte %0d is %h, expected %h", name, j, scale, pair_scale[j]));
    end
    $display("%s: 4 output granules and 4 scale bytes compared", name);
    repeat (4) @(posedge clk);
  endtask

  descriptor_t d;
  real copy_rate;

  initial begin
    for (int i = 0; i < 256; i++) begin
      staging[i] = memory_granule(35'(i * 7 + 3));
    end
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // long contiguous copy, timed from its first write to its last
    d = plain(4'd1, 40'h00_0000_1F00, 40'h00_0040_0020, 300);
    first_write = -1;
    run_case("copy", d, 3'd0);
    copy_rate = 300.0 / real'(last_write - first_write + 1);
    $display("FIGURE mover_copy_granules_per_cycle %0.3f", copy_rate);
    if (copy_rate < 0.98) fail("copy below 0.98 granule per cycle");

    // strided walk over three dimensions, through an aperture
    d = plain(4'd2, 40'h82_0000_0100, 40'h00_0001_0060, 3);
    d.count = '{4, 3, 2};
    d.source_stride = '{5, 40, -100};
    d.destination_stride = '{3, 17, 64};
    run_case("strided", d, 3'd0);

    // strided copy to a node, runs longer than 256
    d = plain(4'd3, 40'h00_0000_4000, 40'h00_0000_8000, 300);
    d.count = '{2, 1, 1};
    d.source_stride = '{400, 0, 0};
    d.destination_stride = '{1000, 0, 0};
    d.to_node = 1'b1;
    run_case("to node", d, 3'd0);

    // staging source to memory, staging destination
    d = plain(4'd4, 40'h80_0000_0040, 40'h00_0002_0000, 9);
    d.count = '{3, 1, 1};
    d.source_stride = '{20, 0, 0};
    d.destination_stride = '{9, 0, 0};
    run_case("from staging", d, 3'd0);
    d = plain(4'd5, 40'h00_0000_3000, 40'h80_0000_0800, 7);
    run_case("to staging", d, 3'd0);

    // staging reads under backpressure
    staging_stall_percent = 60;
    d = plain(4'd4, 40'h80_0000_0100, 40'h00_0002_4000, 11);
    d.count = '{4, 1, 1};
    d.source_stride = '{13, 0, 0};
    d.destination_stride = '{16, 0, 0};
    run_case("staging backpressure", d, 3'd0);
    staging_stall_percent = 0;

    // an aperture whose AXI address has bit 39 set and bits 35:32 zero is memory, not staging
    d = plain(4'd5, 40'h00_0000_5000, 40'h84_0000_0400, 6);
    run_case("aperture 0x80", d, 3'd0);

    // transform to memory, 70 output granules (three scale granules, the last partial)
    d = plain(4'd6, 40'h00_0001_0000, 40'h00_0005_0000, 28);
    d.count = '{5, 1, 1};
    d.source_stride = '{30, 0, 0};
    d.mode = 5;
    d.scale = 40'h00_0006_0000;
    run_case("transform", d, 3'd0);

    // transform to a node
    d.id = 4'd7;
    d.to_node = 1'b1;
    d.destination = 40'h00_0000_2000;
    d.scale = 40'h00_0000_9000;
    run_case("transform to node", d, 3'd0);

    // transform from staging, data and scale to memory (16 output granules, one partial scale granule)
    d = plain(4'd6, 40'h80_0000_0400, 40'h00_0005_8000, 8);
    d.count = '{4, 1, 1};
    d.source_stride = '{20, 0, 0};
    d.mode = 5;
    d.scale = 40'h00_0006_8000;
    run_case("transform from staging", d, 3'd0);

    // transform from memory, data and scale to staging (40 output granules, scale granules of 32 and 8)
    d = plain(4'd7, 40'h00_0002_0000, 40'h80_0000_1000, 40);
    d.count = '{2, 1, 1};
    d.source_stride = '{64, 0, 0};
    d.mode = 5;
    d.scale = 40'h80_0000_1C00;
    run_case("transform to staging", d, 3'd0);

    // transform with the scale alone in staging, under write and staging backpressure
    stall_percent = 30;
    staging_stall_percent = 30;
    d.id = 4'd8;
    d.destination = 40'h00_0005_C000;
    d.scale = 40'h80_0000_1E00;
    run_case("transform scale to staging", d, 3'd0);
    stall_percent = 0;
    staging_stall_percent = 0;

    // write errors from the write unit: the data is still written, the first error is the status
    write_status = 3'd2;
    d = plain(4'd9, 40'h00_0000_6000, 40'h00_0004_0000, 24);
    run_case("write SLVERR", d, 3'd2);
    check_memory("write SLVERR");
    write_status = 3'd3;
    d = plain(4'd10, 40'h00_0000_6000, 40'h80_0000_0200, 5);
    run_case("staging write DECERR", d, 3'd3);
    write_status = 3'd0;

    // malformed and aborted descriptors
    d = plain(4'd8, 40'h00_0000_0000, 40'h00_0001_0000, 4);
    d.mode = 3;
    run_case("bad mode", d, 3'd1);
    d = plain(4'd9, 40'h83_0000_0000, 40'h00_0001_0000, 4);
    run_case("disabled aperture", d, 3'd1);
    d = plain(4'd10, 40'h00_0000_0000, 40'h00_0001_0000, 5);
    d.mode = 5;
    run_case("odd transform run", d, 3'd1);
    mem_up <= 1'b0;
    d = plain(4'd11, 40'h00_0000_0000, 40'h00_0001_0000, 4);
    run_case("memory down", d, 3'd4);
    d = plain(4'd12, 40'h80_0000_0000, 40'h80_0000_1000, 4);
    run_case("staging while memory down", d, 3'd0);
    mem_up <= 1'b1;
    repeat (4) @(posedge clk);

    // read error: copied with strobes off, status SLVERR
    d = plain(4'd13, 40'h00_0000_0800, 40'h00_0003_0000, 12);
    read_error[35'h40 + 35'd5] = 2'b10;
    written.delete();
    outbound.delete();
    send_descriptor(d);
    wait_done(4'd13, 3'd2);
    if (written_strb[40'h00_0003_0000 + 40'd160] != 32'd0) fail("error granule written with strobes");
    read_error.delete();
    repeat (4) @(posedge clk);

    // read errors in a transform: the pair gives no data and the error scale byte, the walk goes on
    d = plain(4'd6, pair_source, 40'h00_000D_0000, 8);
    d.mode = 5;
    d.scale = 40'h00_000D_1000;
    read_error[35'h6002] = 2'b10;
    run_error_pairs("error on first beat", d, 4'b0010, 3'd2);
    read_error.delete();
    d.id = 4'd7;
    read_error[35'h6005] = 2'b11;
    run_error_pairs("error on second beat", d, 4'b0100, 3'd3);
    read_error.delete();
    d.id = 4'd9;
    read_error[35'h6004] = 2'b10;
    read_error[35'h6005] = 2'b11;
    run_error_pairs("error on both beats", d, 4'b0100, 3'd2);
    read_error.delete();

    // data and scale to staging
    d.id = 4'd10;
    d.destination = 40'h80_0000_1400;
    d.scale = 40'h80_0000_1E00;
    read_error[35'h6002] = 2'b11;
    read_error[35'h6004] = 2'b10;
    read_error[35'h6005] = 2'b10;
    run_error_pairs("errors to staging", d, 4'b0110, 3'd3);
    read_error.delete();

    // both to a node, and the first error is the status
    d.id = 4'd8;
    d.to_node = 1'b1;
    d.destination = 40'h00_0000_3000;
    d.scale = 40'h00_0000_B000;
    read_error[35'h6002] = 2'b10;
    read_error[35'h6005] = 2'b11;
    run_error_pairs("errors to node", d, 4'b0110, 3'd2);
    read_error.delete();

    // stalls on every side
    stall_percent = 40;
    d = plain(4'd14, 40'h00_0000_0100, 40'h00_0007_0040, 45);
    d.count = '{3, 2, 1};
    d.source_stride = '{64, 500, 0};
    d.destination_stride = '{50, 1000, 0};
    run_case("stalled copy", d, 3'd0);
    stall_percent = 0;

    // queue full: hold the writes so descriptors pile up
    mv_wr_ready <= 1'b0;
    force mv_wr_ready = 1'b0;
    outbound.delete();
    for (int i = 0; i < 10; i++) begin
      send_descriptor(plain(4'(i), 40'h00_0000_0000, 40'h00_0008_0000, 4));
    end
    repeat (4) @(posedge clk);
    begin
      int refused;
      refused = 0;
      foreach (outbound[i]) if (outbound[i].kind == 4'hA && outbound[i].payload[2:0] == 3'd5) refused++;
      if (refused != 1) fail($sformatf("%0d QUEUE_FULL refusals, expected 1", refused));
      if (mv_queue_count != 5'd8 || !mv_queue_full) fail($sformatf("queue count %0d", mv_queue_count));
    end
    release mv_wr_ready;
    begin
      int limit;
      limit = cycle + 5000;
      while (mv_busy && cycle < limit) @(posedge clk);
      if (mv_busy) fail("mover still busy after the queue drained");
    end

    // orphan second part, then a second part after a first from another source
    drops = 0;
    d = plain(4'd2, 40'h00_0000_0000, 40'h00_0001_0000, 2);
    send_flit(part(d, 1'b1, 8'h05));
    send_flit(part(d, 1'b0, 8'h05));
    send_flit(part(d, 1'b1, 8'h06));
    repeat (4) @(posedge clk);
    if (drops != 2) fail($sformatf("%0d drops, expected 2", drops));

    // memory goes down in the middle of a long copy
    stall_percent = 20;
    outbound.delete();
    d = plain(4'd15, 40'h00_0000_0000, 40'h00_0009_0000, 2000);
    send_descriptor(d);
    repeat (300) @(posedge clk);
    mem_up <= 1'b0;
    wait_done(4'd15, 3'd4);
    if (record_size != 0) fail("open record after abort");
    mem_up <= 1'b1;
    stall_percent = 0;
    repeat (20) @(posedge clk);
    if (mv_busy) fail("busy after abort");

    // reset in mid-copy, then a copy on the first cycle after it
    d = plain(4'd1, 40'h00_0000_1000, 40'h00_000A_0000, 500);
    send_descriptor(d);
    repeat (100) @(posedge clk);
    rst <= 1'b1;
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    if (mv_out_valid || mv_wr_valid || mv_ar_valid || mv_busy) fail("state left after reset");
    d = plain(4'd2, 40'h00_0000_2000, 40'h00_000B_0000, 20);
    run_case("after reset", d, 3'd0);

    if (errors == 0) $display("PASS mover_tb");
    else $display("FAIL mover_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL mover_tb watchdog");
    $finish;
  end

endmodule
