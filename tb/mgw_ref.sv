`timescale 1ns/1ps

package mgw_ref;

  // flit types
  localparam logic [3:0] TYPE_RD_REQ = 4'h1;
  localparam logic [3:0] TYPE_RD_DATA = 4'h2;
  localparam logic [3:0] TYPE_RD_ERR = 4'h3;
  localparam logic [3:0] TYPE_WR_REQ = 4'h4;
  localparam logic [3:0] TYPE_WR_DATA = 4'h5;
  localparam logic [3:0] TYPE_WR_ACK = 4'h6;
  localparam logic [3:0] TYPE_MV_CMD = 4'h7;
  localparam logic [3:0] TYPE_MV_RUN = 4'h8;
  localparam logic [3:0] TYPE_MV_DATA = 4'h9;
  localparam logic [3:0] TYPE_MV_DONE = 4'hA;

  // status codes
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BAD_ADDR = 3'd1;
  localparam logic [2:0] STATUS_SLVERR = 3'd2;
  localparam logic [2:0] STATUS_DECERR = 3'd3;
  localparam logic [2:0] STATUS_ABORT = 3'd4;
  localparam logic [2:0] STATUS_QUEUE_FULL = 3'd5;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_NODE_ID = 12'h004;
  localparam logic [11:0] REG_GATE_FORCE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h010;
  localparam logic [11:0] REG_ERR_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4D475701;

  // axi ids
  localparam int RD_TAGS = 16;
  localparam logic [5:0] MOVER_ARID = 6'd63;
  localparam logic [5:0] MESH_AWID = 6'd0;
  localparam logic [5:0] MOVER_AWID = 6'd1;

  // memory regions that answer with an error, 64 KB each
  localparam logic [39:0] SLVERR_BASE = 40'h7F_0000_0000;
  localparam logic [39:0] DECERR_BASE = 40'h7F_0001_0000;
  localparam logic [39:0] ERROR_REGION_BYTES = 40'h1_0000;

  localparam longint STAGING_KEY = 64'h1_0000_0000_0000;

  function automatic logic [11:0] aperture_register(int n);
    return 12'h040 + 12'(4 * n);
  endfunction

  // failures
  int failures;
  int failure_limit = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= failure_limit)
      $display("BENCH FAIL t=%0.3f ns: %s", $realtime, message);
  endfunction

  // deterministic random numbers, the same in every simulator
  class prng;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0)
        state = 1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      if (n <= 1)
        return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [255:0] granule();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // contents of memory that nobody has written
  function automatic logic [255:0] initial_granule(longint granule);
    logic [255:0] data;
    for (int i = 0; i < 4; i++)
      data[64*i +: 64] = mix64(64'(granule) * 4 + 64'(i));
    return data;
  endfunction

  function automatic logic [1:0] axi_response(longint granule);
    logic [39:0] address;
    address = 40'(granule) << 5;
    if (address >= SLVERR_BASE && address < SLVERR_BASE + ERROR_REGION_BYTES)
      return 2'b10;
    if (address >= DECERR_BASE && address < DECERR_BASE + ERROR_REGION_BYTES)
      return 2'b11;
    return 2'b00;
  endfunction

  function automatic logic [2:0] status_of_response(logic [1:0] response);
    case (response)
      2'b10: return STATUS_SLVERR;
      2'b11: return STATUS_DECERR;
      default: return STATUS_OK;
    endcase
  endfunction

  function automatic logic [31:0] byte_range(int first_byte, int last_byte);
    logic [31:0] strobe;
    strobe = '0;
    for (int i = 0; i < 32; i++)
      if (i >= first_byte && i <= last_byte)
        strobe[i] = 1'b1;
    return strobe;
  endfunction

  function automatic logic [255:0] expand_strobe(logic [31:0] strobe);
    logic [255:0] mask;
    for (int i = 0; i < 32; i++)
      mask[8*i +: 8] = {8{strobe[i]}};
    return mask;
  endfunction

  function automatic logic [255:0] merge(logic [255:0] old_data, logic [255:0] new_data, logic [31:0] strobe);
    logic [255:0] mask;
    mask = expand_strobe(strobe);
    return (old_data & ~mask) | (new_data & mask);
  endfunction

  // flits
  function automatic logic [287:0] make_flit(logic [3:0] kind, logic [7:0] destination, logic [7:0] source,
                                             logic [11:0] field, logic [255:0] payload);
    return {kind, destination, source, field, payload};
  endfunction

  function automatic string type_name(logic [3:0] kind);
    case (kind)
      TYPE_RD_REQ: return "RD_REQ";
      TYPE_RD_DATA: return "RD_DATA";
      TYPE_RD_ERR: return "RD_ERR";
      TYPE_WR_REQ: return "WR_REQ";
      TYPE_WR_DATA: return "WR_DATA";
      TYPE_WR_ACK: return "WR_ACK";
      TYPE_MV_CMD: return "MV_CMD";
      TYPE_MV_RUN: return "MV_RUN";
      TYPE_MV_DATA: return "MV_DATA";
      TYPE_MV_DONE: return "MV_DONE";
      default: return $sformatf("TYPE_%0h", kind);
    endcase
  endfunction

  function automatic string describe_flit(logic [287:0] flit);
    return $sformatf("%s dst=%02h src=%02h field=%03h payload=%h", type_name(flit[287:284]), flit[283:276],
                     flit[275:268], flit[267:256], flit[255:0]);
  endfunction

  function automatic logic [255:0] read_request_payload(logic [39:0] address, logic [7:0] return_node);
    logic [255:0] payload;
    payload = '0;
    payload[39:0] = address;
    payload[47:40] = return_node;
    return payload;
  endfunction

  function automatic logic [255:0] write_request_payload(logic [39:0] address, int length, int first_byte,
                                                          int last_byte, logic [7:0] ack_node);
    logic [255:0] payload;
    payload = '0;
    payload[39:0] = address;
    payload[41:40] = 2'(length - 1);
    payload[46:42] = 5'(first_byte);
    payload[51:47] = 5'(last_byte);
    payload[59:52] = ack_node;
    return payload;
  endfunction

  // addresses
  function automatic logic [39:0] staging_address(int index);
    return {1'b1, 3'b000, 4'h0, 19'h0, 8'(index), 5'h0};
  endfunction

  function automatic logic [39:0] aperture_address(int aperture, logic [31:0] offset);
    return {1'b1, 3'b000, 4'(aperture), offset};
  endfunction

  function automatic logic [39:0] axi_address(longint granule);
    return {1'b0, 39'(granule << 5)};
  endfunction

  typedef enum int {TARGET_AXI, TARGET_STAGING, TARGET_BAD} target_kind_t;

  typedef struct {
    target_kind_t kind;
    longint granule;
  } target_t;

  // a granule the scoreboard expects of a read
  typedef struct {
    logic [2:0] status;
    logic [255:0] data;
    logic [255:0] mask;
    bit abort_ok;
  } granule_expect_t;

  typedef struct {
    logic [39:0] source;
    logic [39:0] destination;
    logic [39:0] scale;
    int run;
    int count1;
    int count2;
    int count3;
    logic [3:0] mode;
    logic [7:0] completion_node;
    logic [7:0] destination_node;
    bit to_node;
    int source_stride1;
    int source_stride2;
    int source_stride3;
    int destination_stride1;
    int destination_stride2;
    int destination_stride3;
  } descriptor_t;

  function automatic logic [255:0] descriptor_part0(descriptor_t d);
    logic [255:0] payload;
    payload = '0;
    payload[39:0] = d.source;
    payload[79:40] = d.destination;
    payload[95:80] = 16'(d.run);
    payload[111:96] = 16'(d.count1);
    payload[127:112] = 16'(d.count2);
    payload[143:128] = 16'(d.count3);
    payload[147:144] = d.mode;
    payload[155:148] = d.completion_node;
    payload[163:156] = d.destination_node;
    payload[164] = d.to_node;
    payload[204:165] = d.scale;
    return payload;
  endfunction

  function automatic logic [255:0] descriptor_part1(descriptor_t d);
    logic [255:0] payload;
    payload = '0;
    payload[31:0] = 32'(d.source_stride1);
    payload[63:32] = 32'(d.source_stride2);
    payload[95:64] = 32'(d.source_stride3);
    payload[127:96] = 32'(d.destination_stride1);
    payload[159:128] = 32'(d.destination_stride2);
    payload[191:160] = 32'(d.destination_stride3);
    return payload;
  endfunction

  function automatic descriptor_t plain_descriptor(logic [39:0] source, logic [39:0] destination, int run,
                                                   logic [7:0] completion_node);
    descriptor_t d;
    d.source = source;
    d.destination = destination;
    d.scale = '0;
    d.run = run;
    d.count1 = 1;
    d.count2 = 1;
    d.count3 = 1;
    d.mode = 4'd0;
    d.completion_node = completion_node;
    d.destination_node = 8'h00;
    d.to_node = 1'b0;
    d.source_stride1 = 0;
    d.source_stride2 = 0;
    d.source_stride3 = 0;
    d.destination_stride1 = 0;
    d.destination_stride2 = 0;
    d.destination_stride3 = 0;
    return d;
  endfunction

  // bf16 to e4m3 with one power-of-two scale per 32 elements
  function automatic int round_shift(int value, int shift);
    int quotient;
    int remainder;
    int half;
    if (shift <= 0)
      return value;
    quotient = value >> shift;
    remainder = value & ((1 << shift) - 1);
    half = 1 << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic logic [7:0] group_scale(logic [255:0] first, logic [255:0] second);
    int largest;
    logic [15:0] element;
    largest = 0;
    for (int k = 0; k < 32; k++) begin
      element = (k < 16) ? first[16*k +: 16] : second[16*(k-16) +: 16];
      if (element[14:7] != 8'hFF && int'(element[14:7]) > largest)
        largest = int'(element[14:7]);
    end
    return (largest >= 8) ? 8'(largest - 8) : 8'd0;
  endfunction

  function automatic logic [7:0] to_e4m3(logic [15:0] value, logic [7:0] scale);
    logic sign;
    int exponent;
    int significand;
    int power;
    int rounded;
    sign = value[15];
    if (value[14:7] == 8'hFF)
      return {sign, 7'h7F};
    if (value[14:7] == 8'h00)
      return {sign, 7'h00};
    exponent = int'(value[14:7]);
    significand = 128 + int'(value[6:0]);
    power = exponent - int'(scale);
    if (power >= -6) begin
      rounded = round_shift(significand, 4);
      if (rounded == 16) begin
        rounded = 8;
        power++;
      end
      if (power > 8 || (power == 8 && rounded == 15))
        return {sign, 7'h7E};
      return {sign, 4'(power + 7), 3'(rounded - 8)};
    end
    // the value in units of 2^-9, the e4m3 subnormal step
    if (-(power + 2) > 9)
      return {sign, 7'h00};
    rounded = round_shift(significand, -(power + 2));
    return {sign, 7'(rounded)};
  endfunction

  function automatic void transform_pair(logic [255:0] first, logic [255:0] second, output logic [255:0] result,
                                         output logic [7:0] scale);
    logic [15:0] element;
    scale = group_scale(first, second);
    for (int k = 0; k < 32; k++) begin
      element = (k < 16) ? first[16*k +: 16] : second[16*(k-16) +: 16];
      result[8*k +: 8] = to_e4m3(element, scale);
    end
  endfunction

  // granule contents keyed by granule address
  class granule_store;
    logic [255:0] data [longint];

    function logic [255:0] read(longint granule);
      if (data.exists(granule))
        return data[granule];
      return initial_granule(granule);
    endfunction

    function void write(longint granule, logic [255:0] value, logic [31:0] strobe);
      data[granule] = merge(read(granule), value, strobe);
    endfunction
  endclass

  // one run of granules sent to a node
  class node_run;
    logic [39:0] address;
    int length;
    bit scale;
    logic [255:0] data [$];
    logic [255:0] mask [$];
  endclass

  // what a descriptor is predicted to do
  class descriptor_result;
    logic [3:0] id;
    logic [7:0] completion_node;
    logic [7:0] destination_node;
    bit to_node;
    logic [2:0] status;
    logic [2:0] alternate;
    node_run runs [$];
    longint written [$];
    longint read_keys [$];
    longint write_keys [$];
    int granules;

    function void add_read(longint key);
      foreach (read_keys[i])
        if (read_keys[i] == key)
          return;
      read_keys.push_back(key);
    endfunction

    function void add_write(longint key);
      foreach (write_keys[i])
        if (write_keys[i] == key)
          return;
      write_keys.push_back(key);
    endfunction
  endclass

  // a request that the scoreboard saw complete
  typedef enum int {DONE_NONE, DONE_READ, DONE_ACK, DONE_DESCRIPTOR} done_kind_t;

  typedef struct {
    done_kind_t kind;
    int key;
    logic [2:0] status;
  } done_t;

  // what the bench keeps of an outstanding request
  class request_record;
    longint read_keys [$];
    longint write_keys [$];
    logic [2:0] status;
    descriptor_result result;
    string text;
  endclass

  // the reference model: configuration, memory, staging and predictions
  class mgw_model;
    logic [7:0] node_id;
    bit aperture_enable [8];
    logic [7:0] aperture_upper [8];
    granule_store memory;
    bit unknown [longint];
    logic [255:0] staging [256];
    logic [31:0] staging_known [256];
    bit dry_run;

    function new();
      dry_run = 1'b0;
      memory = new();
      node_id = 8'h00;
      for (int i = 0; i < 8; i++) begin
        aperture_enable[i] = 1'b0;
        aperture_upper[i] = 8'h00;
      end
      for (int i = 0; i < 256; i++) begin
        staging[i] = '0;
        staging_known[i] = '0;
      end
    endfunction

    function void reset_configuration();
      node_id = 8'h00;
      for (int i = 0; i < 8; i++) begin
        aperture_enable[i] = 1'b0;
        aperture_upper[i] = 8'h00;
      end
    endfunction

    function target_t decode(logic [39:0] address);
      target_t target;
      int aperture;
      target.granule = 0;
      if (!address[39]) begin
        target.kind = TARGET_AXI;
        target.granule = longint'(address[38:5]);
        return target;
      end
      aperture = int'(address[35:32]);
      if (aperture == 0) begin
        if (address[31:13] != 0) begin
          target.kind = TARGET_BAD;
        end else begin
          target.kind = TARGET_STAGING;
          target.granule = longint'(address[12:5]);
        end
        return target;
      end
      if (aperture <= 7 && aperture_enable[aperture]) begin
        target.kind = TARGET_AXI;
        target.granule = longint'({aperture_upper[aperture], address[31:5]});
        return target;
      end
      target.kind = TARGET_BAD;
      return target;
    endfunction

    // reservation key of a granule of a decoded target
    function longint key_of(target_t target, longint offset);
      if (target.kind == TARGET_STAGING)
        return STAGING_KEY + ((target.granule + offset) & 255);
      return target.granule + offset;
    endfunction

    function void forget_staging();
      for (int i = 0; i < 256; i++)
        staging_known[i] = '0;
    endfunction

    function void mark_unknown(longint key);
      if (key >= STAGING_KEY)
        staging_known[int'(key - STAGING_KEY)] = '0;
      else
        unknown[key] = 1'b1;
    endfunction

    function logic [255:0] memory_mask(longint granule);
      return unknown.exists(granule) ? '0 : '1;
    endfunction

    function void read_granule(target_t target, longint offset, output logic [255:0] data,
                               output logic [255:0] mask, output logic [2:0] status);
      longint granule;
      status = STATUS_OK;
      if (target.kind == TARGET_STAGING) begin
        granule = (target.granule + offset) & 255;
        data = staging[granule];
        mask = expand_strobe(staging_known[granule]);
        return;
      end
      granule = target.granule + offset;
      status = status_of_response(axi_response(granule));
      data = (status == STATUS_OK) ? memory.read(granule) : '0;
      mask = (status == STATUS_OK) ? memory_mask(granule) : '1;
    endfunction

    // returns the write's status; memory written only where the memory answers OK
    function logic [2:0] write_granule(target_t target, longint offset, logic [255:0] data, logic [31:0] strobe,
                                       logic [255:0] known);
      longint granule;
      logic [2:0] status;
      if (target.kind == TARGET_STAGING) begin
        granule = (target.granule + offset) & 255;
        if (dry_run)
          return STATUS_OK;
        staging[granule] = merge(staging[granule], data, strobe);
        for (int i = 0; i < 32; i++)
          if (strobe[i])
            staging_known[granule][i] = &known[8*i +: 8];
        return STATUS_OK;
      end
      granule = target.granule + offset;
      status = status_of_response(axi_response(granule));
      if (status != STATUS_OK || dry_run)
        return status;
      memory.write(granule, data, strobe);
      if (known != '1 && strobe != 0)
        unknown[granule] = 1'b1;
      return STATUS_OK;
    endfunction

    function void predict_read(logic [39:0] address, int length, ref granule_expect_t result [$]);
      target_t target;
      granule_expect_t expect_granule;
      result.delete();
      target = decode(address);
      for (int i = 0; i < length; i++) begin
        expect_granule.abort_ok = 1'b0;
        expect_granule.data = '0;
        expect_granule.mask = '0;
        if (target.kind == TARGET_BAD || (target.kind == TARGET_STAGING && target.granule + length > 256)) begin
          expect_granule.status = STATUS_BAD_ADDR;
        end else begin
          read_granule(target, i, expect_granule.data, expect_granule.mask, expect_granule.status);
        end
        result.push_back(expect_granule);
      end
    endfunction

    function logic [2:0] apply_write(logic [39:0] address, int length, int first_byte, int last_byte,
                                     logic [255:0] data [4]);
      target_t target;
      logic [2:0] status;
      logic [2:0] granule_status;
      logic [31:0] strobe;
      target = decode(address);
      if (target.kind == TARGET_BAD)
        return STATUS_BAD_ADDR;
      if (int'(address[6:5]) + length > 4)
        return STATUS_BAD_ADDR;
      status = STATUS_OK;
      for (int k = 0; k < length; k++) begin
        strobe = byte_range((k == 0) ? first_byte : 0, (k == length - 1) ? last_byte : 31);
        granule_status = write_granule(target, k, data[k], strobe, '1);
        if (status == STATUS_OK)
          status = granule_status;
      end
      return status;
    endfunction

    // keys a write touches, for reservations
    function void write_keys(logic [39:0] address, int length, ref longint keys [$]);
      target_t target;
      keys.delete();
      target = decode(address);
      if (target.kind == TARGET_BAD)
        return;
      for (int k = 0; k < length; k++)
        keys.push_back(key_of(target, k));
    endfunction

    function void read_keys(logic [39:0] address, int length, ref longint keys [$]);
      target_t target;
      keys.delete();
      target = decode(address);
      if (target.kind == TARGET_BAD || (target.kind == TARGET_STAGING && target.granule + length > 256))
        return;
      for (int k = 0; k < length; k++)
        keys.push_back(key_of(target, k));
    endfunction

    function bit descriptor_malformed(descriptor_t d);
      if (d.run == 0)
        return 1'b1;
      if (d.mode != 4'd0 && d.mode != 4'd5)
        return 1'b1;
      if (d.mode == 4'd5 && d.run % 2 != 0)
        return 1'b1;
      if (decode(d.source).kind != TARGET_AXI && decode(d.source).kind != TARGET_STAGING)
        return 1'b1;
      if (!d.to_node && decode(d.destination).kind == TARGET_BAD)
        return 1'b1;
      if (!d.to_node && d.mode == 4'd5 && decode(d.scale).kind == TARGET_BAD)
        return 1'b1;
      return 1'b0;
    endfunction

    function void first_error(descriptor_result result, logic [2:0] status);
      if (result.status == STATUS_OK && status != STATUS_OK)
        result.status = status;
    endfunction

    // destination granule of the walk, written or sent
    function void put_destination(descriptor_result result, target_t destination, longint offset,
                                  logic [255:0] data, logic [255:0] mask, bit failed, logic [31:0] strobe);
      logic [2:0] status;
      if (result.to_node) begin
        result.runs[$].data.push_back(failed ? '0 : data);
        result.runs[$].mask.push_back(failed ? '1 : mask);
        return;
      end
      result.add_write(key_of(destination, offset));
      if (failed)
        return;
      status = write_granule(destination, offset, data, strobe, mask);
      first_error(result, status);
      result.written.push_back(key_of(destination, offset));
    endfunction

    // data and scale runs in the one order in which they are sent
    function void open_run(descriptor_result result, logic [39:0] address, int length, bit scale);
      node_run run;
      run = new();
      run.address = {address[39:5], 5'h0};
      run.length = length;
      run.scale = scale;
      result.runs.push_back(run);
    endfunction

    function void flush_scale(descriptor_result result, descriptor_t d, target_t scale_target, int group,
                              logic [255:0] scale_bytes, int count);
      int index;
      logic [39:0] address;
      index = group / 32;
      if (count == 0)
        return;
      if (result.to_node) begin
        address = {d.scale[39:5], 5'h0} + 40'(index) * 32;
        open_run(result, address, 1, 1'b1);
        result.runs[$].data.push_back(scale_bytes & expand_strobe(byte_range(0, count - 1)));
        result.runs[$].mask.push_back('1);
        return;
      end
      result.add_write(key_of(scale_target, index));
      first_error(result, write_granule(scale_target, index, scale_bytes, byte_range(0, count - 1), '1));
      result.written.push_back(key_of(scale_target, index));
    endfunction

    function descriptor_result predict_descriptor(descriptor_t d, logic [3:0] id);
      descriptor_result result;
      target_t source;
      target_t destination;
      target_t scale_target;
      int counts [3];
      longint source_offset;
      longint destination_offset;
      longint output_index;
      logic [255:0] first_data;
      logic [255:0] first_mask;
      logic [2:0] first_status;
      logic [255:0] second_data;
      logic [255:0] second_mask;
      logic [2:0] second_status;
      logic [255:0] output_granule;
      logic [7:0] scale_byte;
      logic [255:0] scale_bytes;
      int scale_count;
      int chunk;
      result = new();
      result.id = id;
      result.completion_node = d.completion_node;
      result.destination_node = d.destination_node;
      result.to_node = d.to_node;
      result.status = STATUS_OK;
      result.alternate = STATUS_OK;
      result.granules = 0;
      if (descriptor_malformed(d)) begin
        result.status = STATUS_BAD_ADDR;
        result.alternate = STATUS_BAD_ADDR;
        return result;
      end
      source = decode(d.source);
      destination = decode(d.destination);
      scale_target = decode(d.scale);
      counts[0] = (d.count1 == 0) ? 1 : d.count1;
      counts[1] = (d.count2 == 0) ? 1 : d.count2;
      counts[2] = (d.count3 == 0) ? 1 : d.count3;
      output_index = 0;
      scale_bytes = '0;
      scale_count = 0;
      for (int i3 = 0; i3 < counts[2]; i3++)
        for (int i2 = 0; i2 < counts[1]; i2++)
          for (int i1 = 0; i1 < counts[0]; i1++) begin
            source_offset = longint'(i1) * d.source_stride1 + longint'(i2) * d.source_stride2
                            + longint'(i3) * d.source_stride3;
            destination_offset = longint'(i1) * d.destination_stride1 + longint'(i2) * d.destination_stride2
                                 + longint'(i3) * d.destination_stride3;
            if (d.mode == 4'd0) begin
              for (int j = 0; j < d.run; j++) begin
                if (d.to_node && j % 256 == 0) begin
                  chunk = (d.run - j < 256) ? d.run - j : 256;
                  open_run(result, {d.destination[39:5], 5'h0} + 40'((destination_offset + j) * 32), chunk, 1'b0);
                end
                result.add_read(key_of(source, source_offset + j));
                read_granule(source, source_offset + j, first_data, first_mask, first_status);
                first_error(result, first_status);
                put_destination(result, destination, destination_offset + j, first_data, first_mask,
                                first_status != STATUS_OK, '1);
                result.granules++;
              end
            end else begin
              // a data run also ends where a scale granule fills, so it never reaches 256 granules
              for (int j = 0; j < d.run / 2; j++) begin
                if (d.to_node && (j == 0 || output_index % 32 == 0)) begin
                  chunk = 32 - int'(output_index % 32);
                  if (d.run / 2 - j < chunk)
                    chunk = d.run / 2 - j;
                  open_run(result, {d.destination[39:5], 5'h0} + 40'(output_index * 32), chunk, 1'b0);
                end
                result.add_read(key_of(source, source_offset + 2 * j));
                result.add_read(key_of(source, source_offset + 2 * j + 1));
                read_granule(source, source_offset + 2 * j, first_data, first_mask, first_status);
                read_granule(source, source_offset + 2 * j + 1, second_data, second_mask, second_status);
                first_error(result, first_status);
                first_error(result, second_status);
                transform_pair(first_data, second_data, output_granule, scale_byte);
                put_destination(result, destination, output_index, output_granule,
                                (first_mask == '1 && second_mask == '1) ? '1 : '0,
                                first_status != STATUS_OK || second_status != STATUS_OK, '1);
                scale_bytes[8*scale_count +: 8] = scale_byte;
                scale_count++;
                if (scale_count == 32) begin
                  flush_scale(result, d, scale_target, int'(output_index), scale_bytes, 32);
                  scale_bytes = '0;
                  scale_count = 0;
                end
                output_index++;
                result.granules++;
              end
            end
          end
      if (d.mode == 4'd5)
        flush_scale(result, d, scale_target, int'(output_index - 1), scale_bytes, scale_count);
      result.alternate = result.status;
      return result;
    endfunction
  endclass

endpackage
