// Dispatch beat encoding
package dispatch_pkg;

  // Queued beat kinds
  localparam logic [1:0] BEAT_BLOCK = 2'd0;
  localparam logic [1:0] BEAT_OPERAND = 2'd1;
  localparam logic [1:0] BEAT_KEY_LOW = 2'd2;
  localparam logic [1:0] BEAT_KEY_HIGH = 2'd3;

  // Queued beat control fields
  localparam int BEAT_CONTROL_BITS = 22;
  localparam int BEAT_KIND = 0;
  localparam int BEAT_SESSION = 2;
  localparam int BEAT_SLOT = 10;
  localparam int BEAT_CIPHER = 13;
  localparam int BEAT_DECRYPT = 16;
  localparam int BEAT_HAS_OPERAND = 17;
  localparam int BEAT_KEY_FOLLOWS = 18;
  localparam int BEAT_CHAIN_OUT = 19;
  localparam int BEAT_CHAIN_EXTRA = 20;
  localparam int BEAT_LAST = 21;

  // Request kinds on the engine bus
  localparam logic [2:0] REQUEST_BLOCK = 3'd0;
  localparam logic [2:0] REQUEST_OPERAND = 3'd1;
  localparam logic [2:0] REQUEST_KEY = 3'd2;
  localparam logic [2:0] REQUEST_UCODE = 3'd3;
  localparam logic [2:0] REQUEST_PATTERN = 3'd4;

  // Input classes
  localparam logic [1:0] CLASS_DATA = 2'd0;
  localparam logic [1:0] CLASS_CONTEXT = 2'd1;
  localparam logic [1:0] CLASS_CONFIG = 2'd2;

  // Context write types
  localparam logic [3:0] TYPE_KEY_LOW = 4'd1;
  localparam logic [3:0] TYPE_KEY_HIGH = 4'd2;
  localparam logic [3:0] TYPE_CHAIN = 4'd3;

  // Expand a queued beat's control into request control
  // The entry field holds {cipher, decrypt}, and the engine takes the program's
  // top bit from the beat kind, because the field has four bits.
  function automatic logic [35:0] request_control(input logic [BEAT_CONTROL_BITS-1:0] beat);
    logic [1:0] kind;
    logic [2:0] cipher;
    logic decrypt;
    logic [2:0] request_kind;
    logic is_key;
    logic key_high;
    kind = beat[BEAT_KIND +: 2];
    cipher = beat[BEAT_CIPHER +: 3];
    decrypt = beat[BEAT_DECRYPT];
    is_key = kind[1];
    key_high = (kind == BEAT_KEY_HIGH);
    if (is_key) begin
      request_kind = REQUEST_KEY;
    end else if (kind == BEAT_OPERAND) begin
      request_kind = REQUEST_OPERAND;
    end else begin
      request_kind = REQUEST_BLOCK;
    end
    request_control = {cipher, decrypt,
                       8'd0, key_high,
                       beat[BEAT_LAST],
                       beat[BEAT_CHAIN_EXTRA],
                       beat[BEAT_CHAIN_OUT],
                       beat[BEAT_KEY_FOLLOWS],
                       beat[BEAT_HAS_OPERAND],
                       decrypt,
                       cipher,
                       beat[BEAT_SLOT +: 3],
                       beat[BEAT_SESSION +: 8],
                       request_kind};
  endfunction

endpackage
