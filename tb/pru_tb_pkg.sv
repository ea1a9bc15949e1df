// Byte streams, hashes and records shared by the pru testbench
package pru_tb_pkg;

  // Packet and header word record
  typedef struct {
    longint      serial;
    int          handle;
    int          epoch;
    int          length;
    logic [31:0] payload_seed;
    int          error;
    int          kind;
    int          header_length;
    logic [31:0] header_seed;
    bit          drop;
    int          risk;
    bit          probe;
    longint      ready;
    longint      framed;
    longint      slot;
  } packet_t;

  // Payload whose SOP beat moved and waits for its handle
  typedef struct {
    longint      cycle;
    longint      serial;
    int          length;
    logic [31:0] seed;
    int          error;
  } sop_t;

  // Risk classes of a framed word
  localparam int RISK_NONE = 0;
  localparam int RISK_REALIGN = 1;
  localparam int RISK_OVERFLOW = 2;

  // Payload errors
  localparam int ERROR_NONE = 0;
  localparam int ERROR_CUT = 1;
  localparam int ERROR_LONG = 2;

  // Header word kinds
  localparam int WORD_NORMAL = 0;
  localparam int WORD_BAD_LENGTH = 1;
  localparam int WORD_FREE_HANDLE = 2;
  localparam int WORD_DUPLICATE = 3;
  localparam int WORD_STALE = 4;

  // Payloads parked for the one-bank traffic
  localparam int PARK_OFF = 0;
  localparam int PARK_STRIPE = 1;
  localparam int PARK_ALL = 2;

  // Steps of a one-bank trial
  localparam int TRIAL_OFF = 0;
  localparam int TRIAL_LEAD = 1;
  localparam int TRIAL_SECOND = 2;

  // Handle states as the bench sees them
  localparam int HANDLE_FREE = 0;
  localparam int HANDLE_LIVE = 1;
  localparam int HANDLE_DONE = 2;
  localparam int HANDLE_UNSURE = 3;

  // Murmur3 finalizer
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Bytes 4k to 4k+3 of the stream named by seed
  function automatic logic [31:0] stream_word(input logic [31:0] seed, input int index);
    logic [31:0] step;
    step = 32'(index >> 2);
    return mix32(seed ^ (step * 32'h9e3779b9));
  endfunction

  function automatic logic [7:0] stream_byte(input logic [31:0] seed, input int index);
    logic [31:0] word;
    word = stream_word(seed, index);
    return word[8 * (index & 3) +: 8];
  endfunction

  // Bytes that no packet carries come from another stream
  function automatic logic [31:0] filler_seed(input logic [31:0] seed);
    return seed ^ 32'h5a5a_a5a5;
  endfunction

  // FNV-1a over packet bytes
  localparam logic [31:0] FNV_START = 32'h811c9dc5;

  function automatic logic [31:0] fnv_byte(input logic [31:0] hash, input logic [7:0] value);
    return (hash ^ {24'd0, value}) * 32'h01000193;
  endfunction

  // Egress beat k of a packet: header bytes, then payload bytes, zero above the end
  function automatic logic [511:0] packet_beat(input packet_t packet, input int beat);
    logic [511:0] data;
    int total;
    int index;
    total = packet.header_length + packet.length;
    data = '0;
    for (int i = 0; i < 64; i++) begin
      index = beat * 64 + i;
      if (index < packet.header_length) begin
        data[8 * i +: 8] = stream_byte(packet.header_seed, index);
      end else if (index < total) begin
        data[8 * i +: 8] = stream_byte(packet.payload_seed, index - packet.header_length);
      end
    end
    return data;
  endfunction

  // Ingress beat k of a payload, with filler above its last byte
  function automatic logic [511:0] payload_beat(input logic [31:0] seed, input int length, input int beat);
    logic [511:0] data;
    logic [31:0] fill;
    int first;
    first = beat * 64;
    for (int i = 0; i < 64; i += 4) begin
      data[8 * i +: 32] = stream_word(seed, first + i);
      if (first + i + 4 > length) begin
        fill = stream_word(filler_seed(seed), first + i);
        for (int b = 0; b < 4; b++) begin
          if (first + i + b >= length) begin
            data[8 * (i + b) +: 8] = fill[8 * b +: 8];
          end
        end
      end
    end
    return data;
  endfunction

  // Header word: 56 bytes of the header stream, then length, handle and drop flag
  function automatic logic [511:0] header_word(input packet_t packet, input logic [47:0] reserved);
    logic [511:0] word;
    for (int i = 0; i < 56; i += 4) begin
      word[8 * i +: 32] = stream_word(packet.header_seed, i);
    end
    word[453:448] = 6'(packet.header_length);
    word[462:454] = 9'(packet.handle);
    word[463] = packet.drop;
    word[511:464] = reserved;
    return word;
  endfunction

endpackage
