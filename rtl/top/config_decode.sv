// Configuration decode
module config_decode (
  input  logic [3:0] beat_type,
  output logic [1:0] kind
);

  localparam logic [3:0] TYPE_DATA    = 4'd0;
  localparam logic [3:0] TYPE_KEY_LO  = 4'd1;
  localparam logic [3:0] TYPE_KEY_HI  = 4'd2;
  localparam logic [3:0] TYPE_CHAIN   = 4'd3;
  localparam logic [3:0] TYPE_MODE    = 4'd4;
  localparam logic [3:0] TYPE_UCODE   = 4'd5;
  localparam logic [3:0] TYPE_PATTERN = 4'd6;

  localparam logic [1:0] KIND_BLOCK   = 2'd0;
  localparam logic [1:0] KIND_CONTEXT = 2'd1;
  localparam logic [1:0] KIND_CONFIG  = 2'd2;
  localparam logic [1:0] KIND_DROP    = 2'd3;

  // Classify the beat type
  always_comb begin
    case (beat_type)
      TYPE_DATA: begin
        kind = KIND_BLOCK;
      end
      TYPE_KEY_LO, TYPE_KEY_HI, TYPE_CHAIN, TYPE_MODE: begin
        kind = KIND_CONTEXT;
      end
      TYPE_UCODE, TYPE_PATTERN: begin
        kind = KIND_CONFIG;
      end
      default: begin
        kind = KIND_DROP;
      end
    endcase
  end

endmodule
