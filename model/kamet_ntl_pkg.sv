// Kamet-NTL link and register definitions

`timescale 1ns/1ps

package kamet_ntl_pkg;

  localparam int MAX_CPORTS = 32;
  localparam int BUFFER_WORDS = 256;
  localparam int SEGMENT_WORDS = 32;
  localparam int FULL_SEGMENT_COST = 33;
  localparam int INFO_VERSION = 1;

  // utp_tx_room limits, and the clk_core cycles from an event to the first
  // cycle with the flag low
  localparam int ROOM_WORDS = 221;
  localparam int ROOM_ENDS = 4;
  localparam int ROOM_FILL_CYCLES = 4;
  localparam int ROOM_DELIVERY_CYCLES = 3;

  // Lane control codes
  localparam logic [1:0] CODE_IDLE = 2'b00;
  localparam logic [1:0] CODE_DATA = 2'b01;
  localparam logic [1:0] CODE_START = 2'b10;
  localparam logic [1:0] CODE_CREDIT = 2'b11;

  // Register addresses
  localparam logic [9:0] ADDR_INFO = 10'h000;
  localparam logic [9:0] ADDR_DEVICE = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_LINK = 10'h003;
  localparam logic [9:0] ADDR_CPORT_BASE = 10'h100;

  // Register fields
  localparam int CONFIG_CLASS = 16;
  localparam int CONFIG_CONNECT = 24;
  localparam int CONFIG_PENDING = 25;
  localparam int LINK_IN_RESET = 0;
  localparam int LINK_ALIGNED = 1;

  // STATUS bits
  localparam int STATUS_LINK_RESET = 0;
  localparam int STATUS_TAG_ERROR = 1;
  localparam int STATUS_TX_DROPPED = 2;
  localparam int STATUS_RX_DROPPED = 3;
  localparam int STATUS_CREDIT_ERROR = 4;
  localparam int STATUS_LANE_RESYNC = 5;
  localparam int STATUS_REFUSED = 6;
  localparam logic [31:0] STATUS_ALL = 32'h7f;

  function automatic logic [9:0] config_address(int cport);
    return ADDR_CPORT_BASE + 10'(4 * cport);
  endfunction

  function automatic logic [9:0] credit_address(int cport);
    return ADDR_CPORT_BASE + 10'(4 * cport + 1);
  endfunction

  function automatic logic [9:0] credits_address(int cport);
    return ADDR_CPORT_BASE + 10'(4 * cport + 2);
  endfunction

  function automatic logic [9:0] queues_address(int cport);
    return ADDR_CPORT_BASE + 10'(4 * cport + 3);
  endfunction

  function automatic logic [31:0] config_value(logic [7:0] peer_device, logic [4:0] peer_cport,
                                               logic traffic_class, logic connect);
    logic [31:0] value;
    value = '0;
    value[7:0] = peer_device;
    value[12:8] = peer_cport;
    value[CONFIG_CLASS] = traffic_class;
    value[CONFIG_CONNECT] = connect;
    return value;
  endfunction

  function automatic int segment_cost(int bytes);
    return (bytes + 7) / 8 + 1;
  endfunction

  function automatic int payload_words(int bytes);
    return (bytes + 7) / 8;
  endfunction

  // Keep the valid bytes of a last word and clear the rest
  function automatic logic [63:0] keep_bytes(logic [63:0] word, int bytes);
    logic [63:0] mask;
    mask = (bytes >= 8) ? '1 : ((64'd1 << (8 * bytes)) - 64'd1);
    return word & mask;
  endfunction

  function automatic logic [63:0] network_header(logic [7:0] dst_device, logic [7:0] src_device,
                                                 logic [4:0] dst_cport, logic [4:0] src_cport,
                                                 logic traffic_class);
    logic [63:0] word;
    word = '0;
    word[7:0] = dst_device;
    word[15:8] = src_device;
    word[20:16] = dst_cport;
    word[28:24] = src_cport;
    word[32] = traffic_class;
    return word;
  endfunction

  function automatic logic [63:0] transport_header(logic [8:0] bytes, logic end_of_message);
    logic [63:0] word;
    word = '0;
    word[8:0] = bytes;
    word[16] = end_of_message;
    return word;
  endfunction

  function automatic logic [63:0] credit_word(logic [7:0] dst_device, logic [7:0] src_device,
                                              logic [4:0] dst_cport, logic [4:0] src_cport,
                                              logic [8:0] words);
    logic [63:0] word;
    word = '0;
    word[7:0] = dst_device;
    word[15:8] = src_device;
    word[20:16] = dst_cport;
    word[28:24] = src_cport;
    word[40:32] = words;
    return word;
  endfunction

  // Error count shared by every checker
  int error_count = 0;
  int error_limit = 20;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // Stimulus random numbers. An own generator keeps every simulator on the
  // same stimulus for the same seed.
  class kamet_random;
    logic [31:0] state;

    function new(int seed);
      state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [63:0] word();
      logic [63:0] value;
      value[31:0] = next();
      value[63:32] = next();
      return value;
    endfunction
  endclass

  // One segment as it crosses the link
  class link_segment;
    logic [7:0] dst_device;
    logic [7:0] src_device;
    logic [4:0] dst_cport;
    logic [4:0] src_cport;
    logic traffic_class = 1'b0;
    int bytes = 0;
    logic end_of_message = 1'b0;
    logic [63:0] payload[$];
    int sent_words = 0;
    bit charged = 1'b0;

    function int cost();
      return segment_cost(bytes);
    endfunction

    function int total_words();
      return 2 + payload.size();
    endfunction

    function logic [63:0] link_word(int index);
      if (index == 0) begin
        return network_header(dst_device, src_device, dst_cport, src_cport, traffic_class);
      end
      if (index == 1) begin
        return transport_header(9'(bytes), end_of_message);
      end
      return payload[index - 2];
    endfunction

    function string describe();
      return $sformatf("segment %0h.%0d -> %0h.%0d tc%0d bytes %0d eom %0d",
                       src_device, src_cport, dst_device, dst_cport, traffic_class,
                       bytes, end_of_message);
    endfunction
  endclass

  // One message on the UTP interface
  class utp_message;
    int cport = 0;
    int bytes = 0;
    logic [63:0] words[$];
    int next = 0;
    bit ignore_room = 1'b0;

    function int word_count();
      return words.size();
    endfunction

    function bit finished();
      return next >= words.size();
    endfunction

    function bit is_last(int index);
      return index == words.size() - 1;
    endfunction

    function logic [2:0] last_bytes();
      return 3'((bytes - 1) % 8);
    endfunction
  endclass

endpackage
