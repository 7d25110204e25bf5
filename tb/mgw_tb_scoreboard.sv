`timescale 1ns/1ps

module mgw_tb_scoreboard;
  import mgw_ref::*;

  typedef struct {
    logic [2:0] status;
    logic [2:0] alternate;
  } ack_expect_t;

  logic [7:0] gateway_node;
  logic [7:0] alternate_node;
  bit alternate_node_ok;

  granule_expect_t read_granules [longint];
  int read_left [int];
  ack_expect_t acks [int];
  descriptor_result descriptors [int];

  // the node stream of the descriptor now sending runs
  int stream_key;
  node_run open_run;
  int open_index;

  int error_flits;
  int received;
  int unexpected;

  initial begin
    gateway_node = 8'h00;
    alternate_node = 8'h00;
    alternate_node_ok = 1'b0;
    stream_key = -1;
    open_run = null;
    open_index = 0;
    error_flits = 0;
    received = 0;
    unexpected = 0;
  end

  function automatic int read_key(logic [7:0] node, logic [3:0] id);
    return {node, id};
  endfunction

  function automatic longint granule_key(logic [7:0] node, logic [3:0] id, int index);
    return longint'({node, id, 8'(index)});
  endfunction

  function automatic int ack_key(logic [7:0] node, logic [11:0] id);
    return {node, id};
  endfunction

  function automatic int descriptor_key(logic [7:0] node, logic [3:0] id);
    return {node, id};
  endfunction

  function automatic bit read_busy(logic [7:0] node, logic [3:0] id);
    return read_left.exists(read_key(node, id));
  endfunction

  function automatic bit ack_busy(logic [7:0] node, logic [11:0] id);
    return acks.exists(ack_key(node, id));
  endfunction

  function automatic bit descriptor_busy(logic [7:0] node, logic [3:0] id);
    return descriptors.exists(descriptor_key(node, id));
  endfunction

  function automatic void expect_read(logic [7:0] node, logic [3:0] id, granule_expect_t granules [$]);
    if (read_busy(node, id))
      fail($sformatf("bench: read %02h/%0h expected twice", node, id));
    read_left[read_key(node, id)] = granules.size();
    foreach (granules[i])
      read_granules[granule_key(node, id, i)] = granules[i];
  endfunction

  function automatic void expect_ack(logic [7:0] node, logic [11:0] id, logic [2:0] status, logic [2:0] alternate);
    ack_expect_t entry;
    if (ack_busy(node, id))
      fail($sformatf("bench: ack %02h/%03h expected twice", node, id));
    entry.status = status;
    entry.alternate = alternate;
    acks[ack_key(node, id)] = entry;
  endfunction

  function automatic void expect_descriptor(descriptor_result result);
    if (descriptor_busy(result.completion_node, result.id))
      fail($sformatf("bench: descriptor %02h/%0h expected twice", result.completion_node, result.id));
    descriptors[descriptor_key(result.completion_node, result.id)] = result;
  endfunction

  // every granule still owed by a read may also end as ABORT
  function automatic void allow_abort_reads();
    foreach (read_granules[key])
      read_granules[key].abort_ok = 1'b1;
  endfunction

  function automatic void allow_ack_status(int key, logic [2:0] alternate);
    if (acks.exists(key))
      acks[key].alternate = alternate;
  endfunction

  function automatic void expect_ack_status(int key, logic [2:0] status);
    if (acks.exists(key)) begin
      acks[key].status = status;
      acks[key].alternate = status;
    end
  endfunction

  function automatic void allow_descriptor_status(int key, logic [2:0] alternate);
    if (descriptors.exists(key))
      descriptors[key].alternate = alternate;
  endfunction

  // nothing from before a noc reset may come out
  function automatic void clear();
    read_granules.delete();
    read_left.delete();
    acks.delete();
    descriptors.delete();
    stream_key = -1;
    open_run = null;
  endfunction

  function automatic int pending();
    return read_left.num() + acks.num() + descriptors.num();
  endfunction

  function automatic void report_pending(int limit);
    int shown;
    shown = 0;
    foreach (read_left[key]) begin
      if (shown < limit)
        $display("  pending read to node %02h id %0h: %0d granules", key[11:4], key[3:0], read_left[key]);
      shown++;
    end
    foreach (acks[key]) begin
      if (shown < limit)
        $display("  pending WR_ACK to node %02h write id %03h status %0d", key[19:12], key[11:0], acks[key].status);
      shown++;
    end
    foreach (descriptors[key]) begin
      if (shown < limit)
        $display("  pending MV_DONE to node %02h descriptor %0h status %0d, runs left %0d", key[11:4], key[3:0],
                 descriptors[key].status, descriptors[key].runs.size());
      shown++;
    end
  endfunction

  function automatic bit source_ok(logic [7:0] source);
    return source == gateway_node || (alternate_node_ok && source == alternate_node);
  endfunction

  function automatic bit status_matches(logic [2:0] got, logic [2:0] status, logic [2:0] alternate);
    return got == status || got == alternate;
  endfunction

  function automatic void take_read(logic [287:0] flit, ref done_t done);
    logic [7:0] node;
    logic [3:0] id;
    int index;
    longint key;
    granule_expect_t expected;
    node = flit[283:276];
    id = flit[267:264];
    index = int'(flit[263:256]);
    key = granule_key(node, id, index);
    if (!read_granules.exists(key)) begin
      fail($sformatf("unexpected read response (no such request or granule sent twice): %s", describe_flit(flit)));
      unexpected++;
      return;
    end
    expected = read_granules[key];
    if (flit[287:284] == TYPE_RD_ERR) begin
      if (flit[255:3] != 0)
        fail($sformatf("RD_ERR with nonzero unused payload bits: %s", describe_flit(flit)));
      if (!(flit[2:0] == expected.status && expected.status != STATUS_OK)
          && !(expected.abort_ok && flit[2:0] == STATUS_ABORT))
        fail($sformatf("RD_ERR status %0d for node %02h id %0h granule %0d, expected %s%0d%s", flit[2:0], node, id,
                       index, (expected.status == STATUS_OK) ? "data, status " : "status ", expected.status,
                       expected.abort_ok ? " or ABORT" : ""));
    end else begin
      if (expected.status != STATUS_OK)
        fail($sformatf("RD_DATA for node %02h id %0h granule %0d, expected RD_ERR status %0d", node, id, index,
                       expected.status));
      else if (((flit[255:0] ^ expected.data) & expected.mask) != 0)
        fail($sformatf("RD_DATA for node %02h id %0h granule %0d: got %h expected %h (mask %h)", node, id, index,
                       flit[255:0], expected.data, expected.mask));
    end
    read_granules.delete(key);
    read_left[read_key(node, id)]--;
    if (read_left[read_key(node, id)] == 0) begin
      read_left.delete(read_key(node, id));
      done.kind = DONE_READ;
      done.key = read_key(node, id);
    end
  endfunction

  function automatic void take_ack(logic [287:0] flit, ref done_t done);
    int key;
    key = ack_key(flit[283:276], flit[267:256]);
    if (flit[255:3] != 0)
      fail($sformatf("WR_ACK with nonzero unused payload bits: %s", describe_flit(flit)));
    if (!acks.exists(key)) begin
      fail($sformatf("unexpected WR_ACK: %s", describe_flit(flit)));
      unexpected++;
      return;
    end
    if (!status_matches(flit[2:0], acks[key].status, acks[key].alternate))
      fail($sformatf("WR_ACK to node %02h write id %03h status %0d, expected %0d (or %0d)", flit[283:276],
                     flit[267:256], flit[2:0], acks[key].status, acks[key].alternate));
    acks.delete(key);
    done.kind = DONE_ACK;
    done.key = key;
    done.status = flit[2:0];
  endfunction

  function automatic void take_run(logic [287:0] flit);
    int key;
    descriptor_result result;
    string kind;
    key = descriptor_key(flit[283:276], flit[267:264]);
    if (flit[263:256] != 0 || flit[255:48] != 0)
      fail($sformatf("MV_RUN with nonzero unused bits: %s", describe_flit(flit)));
    if (open_run != null) begin
      fail($sformatf("MV_RUN while the previous run still owes %0d granules: %s", open_run.length - open_index,
                     describe_flit(flit)));
      open_run = null;
    end
    result = null;
    foreach (descriptors[k])
      if (descriptors[k].to_node && descriptors[k].destination_node == flit[283:276] && descriptors[k].id == flit[267:264]
          && descriptors[k].runs.size() != 0)
        result = descriptors[k];
    if (result == null) begin
      fail($sformatf("unexpected MV_RUN: %s", describe_flit(flit)));
      unexpected++;
      return;
    end
    key = descriptor_key(result.completion_node, result.id);
    if (stream_key != -1 && stream_key != key && descriptors.exists(stream_key)
        && descriptors[stream_key].runs.size() != 0)
      fail($sformatf("MV_RUN of descriptor %0h while descriptor %0h still owes runs", result.id, stream_key[3:0]));
    stream_key = key;
    // runs come in exactly the model's order, a scale run straight after the data run that filled it
    if (result.runs[0].address == flit[39:0] && result.runs[0].length == int'(flit[47:40]) + 1) begin
      open_run = result.runs.pop_front();
    end else begin
      if (result.runs[0].scale)
        kind = "scale";
      else
        kind = "data";
      fail($sformatf("MV_RUN address %h length %0d for descriptor %0h, expected the %s run at %h length %0d",
                     flit[39:0], int'(flit[47:40]) + 1, result.id, kind, result.runs[0].address,
                     result.runs[0].length));
      unexpected++;
      return;
    end
    open_index = 0;
  endfunction

  function automatic void take_mover_data(logic [287:0] flit);
    if (open_run == null) begin
      fail($sformatf("MV_DATA outside a run: %s", describe_flit(flit)));
      unexpected++;
      return;
    end
    if (flit[267:264] != descriptors[stream_key].id || flit[283:276] != descriptors[stream_key].destination_node)
      fail($sformatf("MV_DATA of another descriptor inside the run of descriptor %0h: %s", descriptors[stream_key].id,
                     describe_flit(flit)));
    if (int'(flit[263:256]) != open_index)
      fail($sformatf("MV_DATA index %0d, expected %0d: %s", flit[263:256], open_index, describe_flit(flit)));
    if (((flit[255:0] ^ open_run.data[open_index]) & open_run.mask[open_index]) != 0)
      fail($sformatf("MV_DATA %0d of the run at %h: got %h expected %h", open_index, open_run.address, flit[255:0],
                     open_run.data[open_index]));
    open_index++;
    if (open_index == open_run.length)
      open_run = null;
  endfunction

  function automatic void take_done(logic [287:0] flit, ref done_t done);
    int key;
    descriptor_result result;
    key = descriptor_key(flit[283:276], flit[267:264]);
    if (flit[263:256] != 0 || flit[255:3] != 0)
      fail($sformatf("MV_DONE with nonzero unused bits: %s", describe_flit(flit)));
    if (!descriptors.exists(key)) begin
      fail($sformatf("unexpected MV_DONE: %s", describe_flit(flit)));
      unexpected++;
      return;
    end
    result = descriptors[key];
    if (!status_matches(flit[2:0], result.status, result.alternate))
      fail($sformatf("MV_DONE to node %02h descriptor %0h status %0d, expected %0d (or %0d)", flit[283:276],
                     flit[267:264], flit[2:0], result.status, result.alternate));
    if (flit[2:0] != STATUS_ABORT && flit[2:0] != STATUS_QUEUE_FULL
        && (result.runs.size() != 0 || (stream_key == key && open_run != null)))
      fail($sformatf("MV_DONE of descriptor %0h before its data: %0d runs still owed", result.id, result.runs.size()));
    if (stream_key == key) begin
      open_run = null;
      stream_key = -1;
    end
    descriptors.delete(key);
    done.kind = DONE_DESCRIPTOR;
    done.key = key;
    done.status = flit[2:0];
  endfunction

  function automatic done_t take(logic [287:0] flit);
    done_t done;
    done.kind = DONE_NONE;
    done.key = 0;
    done.status = STATUS_OK;
    received++;
    if (!source_ok(flit[275:268]))
      fail($sformatf("outbound flit with source node %02h, NODE_ID is %02h: %s", flit[275:268], gateway_node,
                     describe_flit(flit)));
    case (flit[287:284])
      TYPE_RD_DATA, TYPE_RD_ERR: take_read(flit, done);
      TYPE_WR_ACK: take_ack(flit, done);
      TYPE_MV_RUN: take_run(flit);
      TYPE_MV_DATA: take_mover_data(flit);
      TYPE_MV_DONE: take_done(flit, done);
      default: begin
        fail($sformatf("outbound flit of an inbound or unknown type: %s", describe_flit(flit)));
        unexpected++;
      end
    endcase
    if ((flit[287:284] == TYPE_RD_ERR) || ((flit[287:284] == TYPE_WR_ACK || flit[287:284] == TYPE_MV_DONE)
                                           && flit[2:0] != STATUS_OK))
      error_flits++;
    return done;
  endfunction

endmodule
