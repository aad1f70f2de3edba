// Role filter and beat register towards the alignment buffer.
// Engine results and bypass words are merged, and each one is kept or dropped by the role
// of the context that made it: an old context keeps r < N, a new one r >= N, a steady one
// everything, an idle one nothing. The first old output at or after N is reported, because
// it ends the old chain. The first kept output of a new context is reported too, so that
// the context turns steady and later indices are no longer compared with N.
module role_filter (
  input  logic             clk,
  input  logic             rst,

  input  logic [1:0][1:0]  ctx_role,
  input  logic [1:0][28:0] ctx_seam,
  input  logic [1:0][1:0]  ctx_entry,
  output logic [1:0]       seam_passed,
  output logic [1:0]       old_done,

  input  logic             res_valid,
  input  logic             res_ctx,
  input  logic [28:0]      res_r,
  input  logic [63:0]      res_data,
  output logic             res_ready,

  input  logic             word_valid,
  input  logic             word_ctx,
  input  logic [28:0]      word_n,
  input  logic [63:0]      word_data,
  output logic             word_ready,

  output logic             beat_valid,
  output logic [28:0]      beat_r,
  output logic [1:0]       beat_entry,
  output logic [63:0]      beat_data,
  input  logic             beat_ready
);

  localparam logic [1:0] ROLE_IDLE   = 2'd0;
  localparam logic [1:0] ROLE_NEW    = 2'd1;
  localparam logic [1:0] ROLE_STEADY = 2'd2;
  localparam logic [1:0] ROLE_OLD    = 2'd3;

  // Source select, engine results first
  logic        out_free;
  logic        take;
  logic        take_ctx;
  logic [28:0] take_r;
  logic [63:0] take_data;

  assign out_free   = !beat_valid || beat_ready;
  assign res_ready  = out_free;
  assign word_ready = out_free && !res_valid;
  assign take       = out_free && (res_valid || word_valid);
  assign take_ctx   = res_valid ? res_ctx : word_ctx;
  assign take_r     = res_valid ? res_r : word_n;
  assign take_data  = res_valid ? res_data : word_data;

  // Seam compare modulo 2^29: a difference below 2^28 counts as at or after N
  logic        at_or_after;
  logic [1:0]  take_role;
  logic        keep;

  assign at_or_after = 29'(take_r - ctx_seam[take_ctx]) < 29'h1000_0000;
  assign take_role   = ctx_role[take_ctx];

  always_comb begin
    case (take_role)
      ROLE_NEW:    keep = at_or_after;
      ROLE_STEADY: keep = 1'b1;
      ROLE_OLD:    keep = !at_or_after;
      ROLE_IDLE:   keep = 1'b0;
      default:     keep = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (out_free) begin
      beat_valid <= take && keep;
    end
  end

  // Dropped beats load the data register too, to keep the seam compare off its enable
  always_ff @(posedge clk) begin
    if (take) begin
      beat_r     <= take_r;
      beat_entry <= ctx_entry[take_ctx];
      beat_data  <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seam_passed <= '0;
      old_done    <= '0;
    end else begin
      seam_passed[0] <= take && (take_ctx == 1'b0) && (take_role == ROLE_NEW) && at_or_after;
      seam_passed[1] <= take && (take_ctx == 1'b1) && (take_role == ROLE_NEW) && at_or_after;
      old_done[0]    <= take && (take_ctx == 1'b0) && (take_role == ROLE_OLD) && at_or_after;
      old_done[1]    <= take && (take_ctx == 1'b1) && (take_role == ROLE_OLD) && at_or_after;
    end
  end

endmodule
