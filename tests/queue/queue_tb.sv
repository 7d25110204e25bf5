`timescale 1ns/1ps

module queue_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.444 clk = !clk;

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [287:0] in_flit = '0;
  logic         drop;
  logic         refuse_valid;
  logic [7:0]   refuse_node;
  logic [3:0]   refuse_id;
  logic         refuse_ack;
  logic         head_valid;
  logic         pop = 1'b0;
  logic [191:0] head_first;
  logic [191:0] head_second;
  logic [4:0]   count;
  logic         full;

  mgw_mv_queue dut (.*);

  // revision 3 counts a taken part 0 that a newer part 0 replaces
  int revision = 3;
  initial void'($value$plusargs("revision=%d", revision));

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // drop pulses, and refusals taken as soon as the outbound register has room
  int drops = 0;
  bit out_room = 1'b1;
  assign refuse_ack = refuse_valid && out_room;

  typedef struct {
    logic [7:0] node;
    logic [3:0] id;
  } refusal_t;
  refusal_t refusals [$];

  always @(posedge clk) begin
    if (drop) drops++;
    if (refuse_ack) refusals.push_back('{node: refuse_node, id: refuse_id});
  end

  // a part 0 names its completion node, and a part 1 carries its source and id, so the entry shows which pair committed
  function automatic logic [287:0] part(input logic [7:0] source, input bit second, input logic [3:0] id);
    logic [255:0] payload;
    payload = '0;
    if (!second) begin
      payload[95:80] = 16'd4;
      payload[155:148] = source + 8'h40;
    end else begin
      payload[31:0] = {source, 20'h0, id};
    end
    return {4'h7, 8'h21, source, second, 7'd0, id, payload};
  endfunction

  // inputs change on the falling edge, so the rising edge never races the bench
  task automatic send(input logic [7:0] source, input bit second, input logic [3:0] id);
    bit ready;
    @(negedge clk);
    in_flit = part(source, second, id);
    in_valid = 1'b1;
    forever begin
      ready = in_ready;
      @(posedge clk);
      if (ready) break;
      @(negedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic send_pair(input logic [7:0] source, input logic [3:0] id);
    send(source, 1'b0, id);
    send(source, 1'b1, id);
  endtask

  // the drop pulses since the last check, typed in for each revision
  task automatic expect_drops(input string name, input int revision3, input int revision2);
    int expected;
    repeat (4) @(posedge clk);
    expected = (revision >= 3) ? revision3 : revision2;
    if (drops != expected) fail($sformatf("%s: %0d drop pulses, expected %0d", name, drops, expected));
    drops = 0;
  endtask

  task automatic pop_one();
    @(negedge clk);
    pop = 1'b1;
    @(negedge clk);
    pop = 1'b0;
  endtask

  task automatic expect_head(input string name, input logic [7:0] source, input logic [3:0] id);
    if (!head_valid) begin
      fail($sformatf("%s: no descriptor queued, expected the pair %02h/%0h", name, source, id));
      return;
    end
    if (head_first[191:188] != id || head_second[31:0] != {source, 20'h0, id})
      fail($sformatf("%s: head descriptor id %0h with part 1 %h, expected the pair %02h/%0h", name,
                     head_first[191:188], head_second[31:0], source, id));
    pop_one();
  endtask

  task automatic expect_empty(input string name);
    repeat (2) @(posedge clk);
    if (count != 5'd0 || head_valid) fail($sformatf("%s: %0d descriptors queued, expected none", name, count));
  endtask

  task automatic expect_refusal(input string name, input logic [7:0] source, input logic [3:0] id);
    repeat (2) @(posedge clk);
    if (refusals.size() == 0) begin
      fail($sformatf("%s: no QUEUE_FULL refusal", name));
      return;
    end
    if (refusals[0].node != source + 8'h40 || refusals[0].id != id)
      fail($sformatf("%s: refusal to node %02h id %0h, expected node %02h id %0h", name, refusals[0].node,
                     refusals[0].id, source + 8'h40, id));
    void'(refusals.pop_front());
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // a descriptor as it should arrive
    send_pair(8'h05, 4'h1);
    expect_drops("a whole descriptor", 0, 0);
    expect_head("a whole descriptor", 8'h05, 4'h1);

    // a taken part 0 replaced by a newer part 0 of the same source
    send(8'h05, 1'b0, 4'h3);
    send_pair(8'h05, 4'h4);
    expect_drops("taken part 0 replaced by one of the same source", 1, 0);
    expect_head("taken part 0 replaced by one of the same source", 8'h05, 4'h4);
    expect_empty("taken part 0 replaced by one of the same source");

    // by a part 0 of another source, whose part 1 then matches nothing
    send(8'h05, 1'b0, 4'h5);
    send_pair(8'h06, 4'h6);
    expect_drops("taken part 0 replaced by one of another source", 1, 0);
    send(8'h05, 1'b1, 4'h5);
    expect_drops("part 1 of a part 0 that another source replaced", 1, 1);
    expect_head("taken part 0 replaced by one of another source", 8'h06, 4'h6);
    expect_empty("taken part 0 replaced by one of another source");

    // a part 1 of another source leaves the waiting part 0 in place
    send(8'h0E, 1'b0, 4'h1);
    send(8'h0F, 1'b1, 4'h1);
    expect_drops("part 1 of another source between the parts", 1, 1);
    send(8'h0E, 1'b1, 4'h1);
    expect_drops("part 1 after another source's part 1", 0, 0);
    expect_head("part 1 after another source's part 1", 8'h0E, 4'h1);

    // a part 1 with a wrong id is counted once, and the part 0 that it clears is not counted again
    send(8'h07, 1'b0, 4'h4);
    send(8'h07, 1'b1, 4'h5);
    expect_drops("part 1 with a wrong id", 1, 1);
    send_pair(8'h07, 4'h6);
    expect_drops("descriptor after a part 1 with a wrong id", 0, 0);
    expect_head("descriptor after a part 1 with a wrong id", 8'h07, 4'h6);

    // the same after a replaced part 0: its part 1 is the wrong id, and then the newer one's part 1 matches nothing
    send(8'h07, 1'b0, 4'h1);
    send(8'h07, 1'b0, 4'h2);
    expect_drops("part 0 replaced before its part 1", 1, 0);
    send(8'h07, 1'b1, 4'h1);
    expect_drops("part 1 of the replaced part 0", 1, 1);
    send(8'h07, 1'b1, 4'h2);
    expect_drops("part 1 of the part 0 that a wrong id cleared", 1, 1);
    send_pair(8'h07, 4'h3);
    expect_drops("descriptor after a part 0 cleared by a wrong id", 0, 0);
    expect_head("descriptor after a part 0 cleared by a wrong id", 8'h07, 4'h3);
    expect_empty("part 1 with a wrong id");

    // a full queue refuses; a refused part 0 is never counted when it is replaced
    for (int i = 0; i < 8; i++) send_pair(8'h08, 4'(i));
    repeat (2) @(posedge clk);
    if (!full || count != 5'd8) fail($sformatf("queue count %0d after eight descriptors, expected full", count));
    expect_drops("eight descriptors", 0, 0);
    send(8'h09, 1'b0, 4'h8);
    expect_refusal("part 0 at a full queue", 8'h09, 4'h8);
    send(8'h0A, 1'b0, 4'h9);
    expect_refusal("second part 0 at a full queue", 8'h0A, 4'h9);
    expect_drops("refused part 0 replaced by a refused one", 0, 0);
    send(8'h0A, 1'b1, 4'h9);
    expect_drops("part 1 of a refused part 0", 0, 0);
    send(8'h09, 1'b1, 4'h8);
    expect_drops("part 1 of a refused part 0 that another replaced", 1, 1);
    send(8'h0B, 1'b0, 4'hA);
    expect_refusal("part 0 at a full queue before a pop", 8'h0B, 4'hA);
    pop_one();
    send(8'h0C, 1'b0, 4'hB);
    expect_drops("refused part 0 replaced by a taken one", 0, 0);
    send_pair(8'h0D, 4'hC);
    expect_drops("taken part 0 that replaced a refused one, replaced in turn", 1, 0);
    repeat (2) @(posedge clk);
    if (!full) fail($sformatf("queue count %0d, expected full again", count));
    if (refusals.size() != 0) fail($sformatf("%0d refusals more than expected", refusals.size()));
    for (int i = 1; i < 8; i++) expect_head("descriptors that filled the queue", 8'h08, 4'(i));
    expect_head("taken part 0 that replaced a refused one, replaced in turn", 8'h0D, 4'hC);
    expect_empty("refused part 0s");

    // back-to-back part 0s from three sources: each but the last is counted
    send(8'h11, 1'b0, 4'h1);
    send(8'h12, 1'b0, 4'h2);
    send(8'h13, 1'b0, 4'h3);
    send(8'h13, 1'b1, 4'h3);
    expect_drops("three part 0s back to back", 2, 0);
    expect_head("three part 0s back to back", 8'h13, 4'h3);

    // a reset forgets a waiting part 0, so the next part 0 replaces nothing
    send(8'h05, 1'b0, 4'h7);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    drops = 0;
    send_pair(8'h05, 4'h8);
    expect_drops("part 0 after a reset", 0, 0);
    expect_head("part 0 after a reset", 8'h05, 4'h8);
    expect_empty("part 0 after a reset");

    if (errors == 0) $display("PASS queue_tb");
    else $display("FAIL queue_tb %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL queue_tb watchdog");
    $finish;
  end

endmodule
