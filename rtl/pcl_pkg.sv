// Shared sizes of the classifier.
package pcl_pkg;

  localparam int PORT_BOUNDARIES = 63;  // default of the top's parameter, 15 to 63; 63 brings the top nearest its planned size

  // SPINE
  localparam int OFFSET_BITS       = 11;  // join offsets, summed modulo 2048
  localparam int SLOT_ID_BITS      = 3;
  localparam int SLOTS             = 2 ** SLOT_ID_BITS;  // headers in flight, seven at most
  localparam int PROTOCOL_ENTRIES  = 8;
  localparam int BELOW_FIRST_ENTRY = 63;  // boundary entry with only the offset below the first
  localparam int CLASS_STAGE       = 14;  // cycles from issue to the partitions' class words
  localparam int RESULT_STAGE      = 19;  // cycles from issue to the result register's load

  localparam logic [3:0] TARGET_JOIN_TABLE           = 4'b1000;  // upper bits; table in the lower two
  localparam logic [5:0] TARGET_SOURCE_BOUNDARY      = 6'b100100;
  localparam logic [5:0] TARGET_DESTINATION_BOUNDARY = 6'b100101;
  localparam logic [5:0] TARGET_PROTOCOL             = 6'b100110;

  typedef struct packed {
    logic        write;
    logic        ipv4;
    logic [15:0] tag;
    logic [63:0] source;
    logic [63:0] destination;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [7:0]  protocol;
    logic [5:0]  reserved;
  } lookup_header_t;

  typedef struct packed {
    logic         write;
    logic         reserved_flag;
    logic [15:0]  tag;
    logic [5:0]   target;
    logic [15:0]  address;
    logic [23:0]  reserved;
    logic [127:0] data;
  } write_header_t;

  typedef struct packed {
    logic [19:0] rule_id;
    logic [11:0] action;
    logic [15:0] tag;
    logic [3:0]  overrun_count;     // dropped headers, saturating
    logic [3:0]  table_error;       // by join table
    logic [3:0]  partition_error;   // by partition index
    logic        overrun;
    logic        uncorrectable;
    logic        corrected;
    logic        ack;
  } result_t;

  // LOOKUP PARTITION
  localparam logic [2:0] TARGET_ROOT  = 3'd0;  // partition write targets; 1 to 5 are node levels
  localparam logic [2:0] TARGET_CLASS = 3'd6;

  localparam int NODE_EXTERNAL    = 31;  // node word fields, lowest data bit
  localparam int NODE_CHILD_BASE  = 63;
  localparam int NODE_RESULT_BASE = 71;

  localparam int ROOT_CHILD        = 0;  // root entry fields
  localparam int ROOT_CHILD_VALID  = 8;
  localparam int ROOT_RESULT       = 9;
  localparam int ROOT_RESULT_VALID = 17;

  // ERROR CODES
  // Position of data bit index in the codeword: the (index+1)-th integer that is not a power of two.
  function automatic int unsigned code_position(input int unsigned index);
    return index + 3 + int'(index >= 1) + int'(index >= 4) + int'(index >= 11) + int'(index >= 26)
           + int'(index >= 57);
  endfunction

  // (32,26) root entries and class words
  function automatic logic [4:0] short_syndrome(input logic [31:0] word);
    logic [4:0] syndrome;
    syndrome = word[30:26];
    for (int index = 0; index < 26; index++) begin
      syndrome = syndrome ^ ({5{word[index]}} & 5'(code_position(index)));
    end
    return syndrome;
  endfunction

  function automatic logic [25:0] short_correct(input logic [31:0] word);
    logic [4:0]  syndrome;
    logic [25:0] data;
    syndrome = short_syndrome(word);
    data = word[25:0];
    for (int index = 0; index < 26; index++) begin
      data[index] = data[index] ^ (^word && syndrome == 5'(code_position(index)));
    end
    return data;
  endfunction

  // Flags of a word: uncorrectable in bit 1, corrected in bit 0
  function automatic logic [1:0] short_status(input logic [31:0] word);
    logic [4:0] syndrome;
    syndrome = short_syndrome(word);
    return {!(^word) && syndrome != 5'd0, ^word};
  endfunction

  // (39,32) join table words
  function automatic logic [5:0] join_syndrome(input logic [38:0] word);
    logic [5:0] syndrome;
    syndrome = word[37:32];
    for (int index = 0; index < 32; index++) begin
      syndrome = syndrome ^ ({6{word[index]}} & 6'(code_position(index)));
    end
    return syndrome;
  endfunction

  function automatic logic [31:0] join_correct(input logic [38:0] word);
    logic [5:0]  syndrome;
    logic [31:0] data;
    syndrome = join_syndrome(word);
    data = word[31:0];
    for (int index = 0; index < 32; index++) begin
      data[index] = data[index] ^ (^word && syndrome == 6'(code_position(index)));
    end
    return data;
  endfunction

  // A syndrome above 38 with odd parity points at no bit, so it counts as uncorrectable.
  function automatic logic [1:0] join_status(input logic [38:0] word);
    logic [5:0] syndrome;
    syndrome = join_syndrome(word);
    return {(!(^word) && syndrome != 6'd0) || (^word && syndrome > 6'd38), ^word && syndrome <= 6'd38};
  endfunction

  // (128,120) node words
  function automatic logic [6:0] node_syndrome(input logic [127:0] word);
    logic [6:0] syndrome;
    syndrome = word[126:120];
    for (int index = 0; index < 120; index++) begin
      syndrome = syndrome ^ ({7{word[index]}} & 7'(code_position(index)));
    end
    return syndrome;
  endfunction

endpackage
